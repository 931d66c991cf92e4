# =============================================================================
# timing.tcl : setup reports of the placed top
# =============================================================================

# Slow corner with 5% OCV on cells and nets; the SDC gives the uncertainty.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
estimate_parasitics -placement

set fields {slew cap fanout input_pins}

proc report_to {file args} {
  sta::redirect_file_begin $::report_dir/$file
  {*}$args
  sta::redirect_file_end
}

# Paths by kind
set partitions [get_cells -filter "ref_name == iqc_channel"]
set srams      [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set fma        [get_cells -quiet {*u_fma.*}]

set summary [open $report_dir/3_place_timing.rpt w]
puts $summary [format "%-24s %10.3f ns" "worst setup slack" [sta::worst_slack -max]]
puts $summary [format "%-24s %10.3f ns" "total negative slack" [sta::total_negative_slack -max]]
puts $summary [format "%-24s %10d" "failing endpoints" [sta::endpoint_violation_count max]]
close $summary

report_to 3_place_setup.rpt report_checks -path_delay max -group_path_count 20 -fields $fields -digits 3
report_to 3_place_setup_from_srams.rpt report_checks -path_delay max -from $srams -group_path_count 5 -fields $fields -digits 3
report_to 3_place_setup_to_srams.rpt report_checks -path_delay max -to $srams -group_path_count 5 -fields $fields -digits 3
report_to 3_place_setup_from_partitions.rpt report_checks -path_delay max -from $partitions -group_path_count 5 -fields $fields -digits 3
report_to 3_place_setup_to_partitions.rpt report_checks -path_delay max -to $partitions -group_path_count 5 -fields $fields -digits 3
if {[llength $fma] > 0} {
  report_to 3_place_setup_fma.rpt report_checks -path_delay max -to $fma -path_group clk -group_path_count 5 -fields $fields -digits 3
}
report_to 3_place_design.rpt report_check_types -max_slew -max_capacitance -max_fanout -violators

puts [exec cat $report_dir/3_place_timing.rpt]
