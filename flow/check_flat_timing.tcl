# =============================================================================
# check_flat_timing.tcl : top and partitions timed flat, one corner
# =============================================================================

set mode       $::env(MODE)
set corner     $::env(CORNER)
set top_dir    $::env(TOP_DIR)
set block_dir  $::env(CHANNEL_DIR)
set report     $::env(REPORT)
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
set srams      {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

set_thread_count $::env(THREADS)

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts [format "pass  %-24s %s" $name $detail]
  } else {
    puts [format "FAIL  %-24s %s" $name $detail]
    incr ::failures
  }
}

# -----------------------------------------------------------------------------
# Views of the corner
# -----------------------------------------------------------------------------

array set cell_corner {
  slow sg13g2_stdcell_slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
array set sram_corner {
  slow slow_1p08V_125C
  fast fast_1p32V_m55C
}

# The SRAMs' LEFs mark them as blocks, so that the clock budget helper
# leaves them out of the registers' mean arrival, as sign-off does. The
# partition has no LEF here: its netlist is linked in place of the abstract.
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $srams {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_liberty $::env(PLATFORM_DIR)/lib/$cell_corner($corner).lib
foreach macro $srams {
  read_liberty $::env(SRAM_DIR)/lib/${macro}_$sram_corner($corner).lib
}

# -----------------------------------------------------------------------------
# Netlists and parasitics
# -----------------------------------------------------------------------------

read_verilog $top_dir/final.v
read_verilog $block_dir/final.v
link_design -hier solano_iqc

read_spef $top_dir/final.spef
foreach partition $partitions {
  read_spef -path $partition $block_dir/final.spef
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/solano_iqc_$mode.sdc
set_propagated_clock [all_clocks]

# The SDC sets these already; they are repeated so that a change there
# cannot leave the flat run without sign-off's derates.
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

set setup_wns [sta::worst_slack -max]
set hold_wns  [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns  [sta::total_negative_slack -min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing  [sta::endpoint_violation_count min]

# Paths that end inside a partition, to compare with the partition alone
set inner_setup 1e9
set inner_hold  1e9
set inner_pins  0
foreach partition $partitions {
  set pins [get_pins -quiet $partition/*/D]
  incr inner_pins [llength $pins]
  if {[llength $pins] == 0} continue
  foreach path [find_timing_paths -to $pins -path_delay max] {
    set inner_setup [expr {min($inner_setup, [get_property $path slack])}]
  }
  foreach path [find_timing_paths -to $pins -path_delay min] {
    set inner_hold [expr {min($inner_hold, [get_property $path slack])}]
  }
}

# Register to register, reset and clear pins included. The port budgets are
# left to sign-off: they count from the mean clock arrival of the top's own
# registers, which here would take in the partitions' registers too and
# fall about 0.5 ns early.
set internal_setup 1e9
set internal_hold  1e9
set clock_pins [all_registers -clock_pins]
set data_pins  [concat [all_registers -data_pins] [all_registers -async_pins]]
foreach path [find_timing_paths -from $clock_pins -to $data_pins -path_delay max] {
  set internal_setup [expr {min($internal_setup, [get_property $path slack])}]
}
foreach path [find_timing_paths -from $clock_pins -to $data_pins -path_delay min] {
  set internal_hold [expr {min($internal_hold, [get_property $path slack])}]
}

set fields {slew cap fanout}
set stream [open $report w]
puts $stream [format "%-30s %s" "mode" $mode]
puts $stream [format "%-30s %s" "corner" $corner]
puts $stream [format "%-30s %s" "top netlist" $top_dir/final.v]
puts $stream [format "%-30s %s" "partition netlist" $block_dir/final.v]
puts $stream [format "%-30s %10.3f ns" "setup WNS" $setup_wns]
puts $stream [format "%-30s %10.3f ns" "setup TNS" $setup_tns]
puts $stream [format "%-30s %10d" "setup failing endpoints" $setup_failing]
puts $stream [format "%-30s %10.3f ns" "hold WNS" $hold_wns]
puts $stream [format "%-30s %10.3f ns" "hold TNS" $hold_tns]
puts $stream [format "%-30s %10d" "hold failing endpoints" $hold_failing]
puts $stream [format "%-30s %10.3f ns" "setup WNS between registers" $internal_setup]
puts $stream [format "%-30s %10.3f ns" "hold WNS between registers" $internal_hold]
puts $stream [format "%-30s %10.3f ns" "setup WNS inside partitions" $inner_setup]
puts $stream [format "%-30s %10.3f ns" "hold WNS inside partitions" $inner_hold]
close $stream

sta::redirect_file_append_begin $report
puts "\nParasitics"
report_parasitic_annotation -report_unannotated
puts "\nWorst setup paths"
report_checks -path_delay max -group_path_count 5 -fields $fields -digits 3
puts "\nWorst hold paths"
report_checks -path_delay min -group_path_count 5 -fields $fields -digits 3
sta::redirect_file_end

puts [exec head -14 $report]

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

verdict partitions_linked [expr {$inner_pins > 0}] "$inner_pins register inputs inside [llength $partitions] partitions"
verdict setup [expr {$internal_setup >= 0.0}] [format "WNS %.3f ns between registers" $internal_setup]
verdict hold [expr {$internal_hold >= 0.0}] [format "WNS %.3f ns between registers" $internal_hold]
puts [format "note  %-24s setup WNS %.3f ns, hold WNS %.3f ns with the ports, from the flat mean arrival" \
  ports $setup_wns $hold_wns]

puts "flat timing check, $mode at $corner: $failures failed"
if {$failures > 0} {
  exit 1
}
