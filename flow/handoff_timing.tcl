# =============================================================================
# handoff_timing.tcl : hand-off views timed alone, one mode and corner
# =============================================================================

set level     $::env(LEVEL)
set mode      $::env(MODE)
set corner    $::env(CORNER)
set netlist   $::env(NETLIST)
set spef      $::env(SPEF)
set sdc       $::env(SDC)
set result    $::env(RESULT)
set block_lib [expr {[info exists ::env(BLOCK_LIB)] ? $::env(BLOCK_LIB) : ""}]
set srams     {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

array set cell_corner {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
array set sram_corner {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}

# -----------------------------------------------------------------------------
# Liberty, netlist, parasitics and constraints alone
# -----------------------------------------------------------------------------

# One corner per session, as sign-off times: with several loaded, a
# generated clock's latency mixes the corners. The session runs in the open
# timer that sign-off uses, because the layout tool's timer takes the early
# clock arrival at an output delay's reference register, with reconvergence
# credit, where sign-off takes the late one. That cost the partition's scan
# outputs 0.185 ns in shift at the slow corner.
read_liberty $::env(PLATFORM_DIR)/lib/$cell_corner($corner).lib
foreach macro $srams {
  read_liberty $::env(SRAM_DIR)/lib/${macro}_$sram_corner($corner).lib
}
if {$block_lib ne ""} {
  read_liberty $block_lib
}
read_verilog $netlist
link_design $level
read_spef $spef
read_sdc $sdc

# Sign-off's analysis settings
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# -----------------------------------------------------------------------------
# Annotation and constrained endpoints
# -----------------------------------------------------------------------------

# A driver counts only where its net has a load: spare cells and unread
# inputs drive nets without wire.
proc report_text {command} {
  sta::redirect_string_begin
  uplevel #0 $command
  return [sta::redirect_string_end]
}

set annotation [report_text {report_parasitic_annotation -report_unannotated}]
set unannotated -1
if {[regexp {Found (\d+) unannotated drivers\.\n(.*?)(\nFound|$)} $annotation -> count names]} {
  set unannotated 0
  foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    if {[string first / $name] >= 0} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net in {"" NULL}} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0} {
      incr unannotated
      puts "unannotated driver with loads: $name"
    }
  }
} else {
  puts "FAIL  cannot read the parasitic annotation report"
}

# The timer prints a count only where there are unconstrained endpoints
set unconstrained_report [report_text {check_setup -verbose -unconstrained_endpoints}]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $unconstrained_report -> unconstrained

# -----------------------------------------------------------------------------
# Worst slack
# -----------------------------------------------------------------------------

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

set fields {slew cap fanout}
sta::redirect_file_begin [file rootname $result].rpt
puts "$level, mode $mode, corner $corner"
puts $annotation
puts $unconstrained_report
report_checks -path_delay max -group_path_count 3 -fields $fields -digits 4
report_checks -path_delay min -group_path_count 3 -fields $fields -digits 4
sta::redirect_file_end

set stream [open $result w]
puts $stream [format "%-12s %-6s %-5s %12s %12s %12s %14s" level mode corner setup_ns hold_ns unannotated unconstrained]
puts $stream [format "%-12s %-6s %-5s %12.6f %12.6f %12d %14d" $level $mode $corner $setup $hold $unannotated $unconstrained]
close $stream

puts [format "%s %s %s: setup %.4f ns, hold %.4f ns, %d unannotated drivers, %d unconstrained endpoints" \
  $level $mode $corner $setup $hold $unannotated $unconstrained]
