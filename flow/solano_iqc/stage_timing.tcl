# =============================================================================
# stage_timing.tcl : setup, hold and clock reports behind the tree
# =============================================================================

proc stage_report {file args} {
  sta::redirect_file_begin $::report_dir/$file
  {*}$args
  sta::redirect_file_end
}

# Setup at the slow corner, hold at the fast one, paths by kind
proc report_stage_timing {stage} {
  set fields {slew cap fanout input_pins}
  set partitions [get_cells -filter "ref_name == iqc_channel"]
  set srams      [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
  set fma        [get_cells -quiet {*u_fma.*}]

  set summary [open $::report_dir/${stage}_timing.rpt w]
  puts $summary [format "%-28s %10.3f ns" "worst setup slack, slow" [sta::worst_slack -max -scene slow]]
  puts $summary [format "%-28s %10.3f ns" "total negative slack" [sta::total_negative_slack -max]]
  puts $summary [format "%-28s %10d" "failing setup endpoints" [sta::endpoint_violation_count max]]
  foreach corner $::corners {
    puts $summary [format "%-28s %10.3f ns" "worst hold slack, $corner" [sta::worst_slack -min -scene $corner]]
  }
  puts $summary [format "%-28s %10d" "failing hold endpoints" [sta::endpoint_violation_count min]]
  close $summary

  stage_report ${stage}_setup.rpt report_checks -path_delay max -scene slow -group_path_count 20 -fields $fields -digits 3
  stage_report ${stage}_hold.rpt report_checks -path_delay min -scene fast -group_path_count 20 -fields $fields -digits 3
  stage_report ${stage}_setup_from_srams.rpt report_checks -path_delay max -scene slow -from $srams -group_path_count 5 -fields $fields -digits 3
  stage_report ${stage}_setup_from_partitions.rpt report_checks -path_delay max -scene slow -from $partitions -group_path_count 5 -fields $fields -digits 3
  stage_report ${stage}_setup_to_partitions.rpt report_checks -path_delay max -scene slow -to $partitions -group_path_count 5 -fields $fields -digits 3
  if {[llength $fma] > 0} {
    stage_report ${stage}_setup_fma.rpt report_checks -path_delay max -scene slow -to $fma -path_group clk -group_path_count 5 -fields $fields -digits 3
  }
  stage_report ${stage}_design.rpt report_check_types -max_slew -max_capacitance -max_fanout -violators

  # Clock: latency with and without the partitions' own trees, skew, and
  # the arrivals at the partitions' and SRAMs' clock pins against the
  # registers' mean
  set stream [open $::report_dir/${stage}_clock.rpt w]
  foreach corner $::corners {
    set mean [mean_clock_arrival clk $corner]
    puts $stream [format "%-44s %8.3f ns" "mean register clock arrival, $corner" $mean]
    foreach pin [concat [get_pins -quiet u_channel*/clk] [get_pins -quiet -hierarchical */A_CLK]] {
      with_output_to_variable text { report_arrival -scene $corner $pin }
      if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        puts $stream [format "  %-42s %8.3f %8.3f   lead %6.3f" [get_full_name $pin] $early $late [expr {$mean - ($early + $late) / 2}]]
      }
    }
  }
  close $stream
  # Clock pin slew, worst pin and pins over 150 ps
  set clock_pins [concat [all_registers -clock_pins] [get_pins -quiet u_channel*/clk]]
  set stream [open $::report_dir/${stage}_clock.rpt a]
  foreach corner $::corners {
    set worst 0.0
    set worst_pin none
    set over 0
    foreach pin $clock_pins {
      with_output_to_variable text { report_slews -scenes $corner -digits 3 $pin }
      set slew 0.0
      foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
        set slew [expr {max($slew, $value)}]
      }
      if {$slew > 0.150} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    puts $stream [format "%-44s %8.3f ns   %s, %d pins over 0.150 ns" "worst clock pin slew, $corner" $worst $worst_pin $over]
  }
  close $stream

  foreach corner $::corners {
    sta::redirect_file_append_begin $::report_dir/${stage}_clock.rpt
    puts "\n$corner corner"
    report_clock_latency -scenes $corner -digits 3
    report_clock_latency -scenes $corner -include_internal_latency -digits 3
    report_clock_skew -scenes $corner -digits 3
    sta::redirect_file_end
  }

  puts [exec cat $::report_dir/${stage}_timing.rpt]
}
