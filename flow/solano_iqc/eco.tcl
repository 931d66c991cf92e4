# =============================================================================
# eco.tcl : timing and electrical ECO on the routed top
# =============================================================================

source [file dirname [info script]]/setup.tcl
source flow/eco.tcl
source flow/sram_clock_trim.tcl

read_routed_stage 5_route
source flow/common/place_setup.tcl
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
partition_net_layers
routing_adjustments

# Targets and margins of the repair. Sign-off, one corner at a time, read
# the top's hold about 0.05 ns under this session's figure (+0.035 against
# +0.083 ns), so hold is repaired to 0.12 ns here.
set eco_setup_target [setting ECO_SETUP_TARGET 0.05]
set eco_hold_target  [setting ECO_HOLD_TARGET 0.12]
set eco_setup_margin [expr {$eco_setup_target + 0.02}]
set eco_hold_margin  [expr {$eco_hold_target + 0.03}]

# =============================================================================
# Timing before
# =============================================================================

kit_cut_resistance
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_corner_spefs $build_dir/5_route.spef
set before [eco_figures]
eco_worst_paths $report_dir/5_eco_before.rpt

# =============================================================================
# Repair and SRAM clock trim
# =============================================================================

# The SRAM clock leads are measured on nominal wires, as their check
# measures them.
proc measured_leads {spef} {
  read_spef -corner slow $spef
  set leads [sram_leads]
  read_corner_spefs $spef
  return $leads
}

set leads_before [measured_leads $build_dir/5_route.spef]
set leads $leads_before
set outside [sram_leads_outside $leads]
set needed [eco_needed $before $eco_setup_target $eco_hold_target]
if {!$needed && [llength $outside] == 0} {
  eco_report $report_dir/5_eco.rpt $before "" ""
  sram_trim_report $report_dir/5_eco_sram_clock.rpt {} $leads_before $leads
  file copy -force $build_dir/5_route.odb $build_dir/5_eco.odb
  file copy -force $build_dir/5_route.def $build_dir/5_eco.def
  exit
}

proc route_round {} {
  detailed_route -output_drc $::report_dir/5_eco_drc.rpt -verbose 1
  source_hook detailed_route
  check_antennas -report_file $::report_dir/5_eco_antenna.rpt
  if {[ant::antenna_violation_count] > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc $::report_dir/5_eco_drc.rpt -verbose 1
    check_antennas -report_file $::report_dir/5_eco_antenna.rpt
  }

  # Written ahead of extraction, which drops the router's patches
  write_stage 5_eco
  kit_cut_resistance
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::build_dir/5_eco.spef
}

set rounds {}
eco_begin sg13g2_decap_*
if {[llength $outside] > 0} {
  lappend rounds [list 1 [sram_trim $leads 1]]
  read_corner_spefs $build_dir/5_route.spef
}
# Slews are repaired 5% inside their limits: an SRAM data pin came out at
# 0.597 ns against its 0.595 ns in sign-off's extraction.
if {$needed} {
  repair_design -slew_margin 5
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
}
set counts [eco_end]
route_round
set leads [measured_leads $build_dir/5_eco.spef]

# Further rounds while a lead is outside the band
set round 1
while {[llength [sram_leads_outside $leads]] > 0 && [incr round] <= 3} {
  eco_begin sg13g2_decap_*
  lappend rounds [list $round [sram_trim $leads $round]]
  eco_end
  route_round
  set leads [measured_leads $build_dir/5_eco.spef]
}

# =============================================================================
# Timing after
# =============================================================================

eco_worst_paths $report_dir/5_eco_after.rpt
eco_report $report_dir/5_eco.rpt $before [eco_figures] $counts
sram_trim_report $report_dir/5_eco_sram_clock.rpt $rounds $leads_before $leads
