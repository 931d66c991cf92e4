# =============================================================================
# eco.tcl : timing and electrical ECO on the routed partition
# =============================================================================

source flow/iqc_channel/settings.tcl
set read_physical 0
source flow/iqc_channel/corners.tcl
source flow/eco.tcl
source flow/sram_clock_trim.tcl

read_db $build_dir/8_route.odb
source flow/common/rc.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source flow/common/place_setup.tcl
set_thread_count $route_threads
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Targets and margins of the repair
set eco_setup_target 0.05
set eco_hold_target  0.05
set eco_setup_margin [expr {$eco_setup_target + 0.02}]
set eco_hold_margin  [expr {$eco_hold_target + 0.03}]

# -----------------------------------------------------------------------------
# Timing before
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/8_route.spef
read_spef  $build_dir/8_route.spef
set before [eco_figures]
eco_worst_paths $report_dir/eco_before.rpt

# -----------------------------------------------------------------------------
# Repair and bank clock trim
# -----------------------------------------------------------------------------

set leads_before [sram_leads]
set leads $leads_before
set outside [sram_leads_outside $leads]
set needed [eco_needed $before $eco_setup_target $eco_hold_target]
if {!$needed && [llength $outside] == 0} {
  eco_report $report_dir/eco.rpt $before "" ""
  sram_trim_report $report_dir/eco_bank_clock.rpt {} $leads_before $leads
  file copy -force $build_dir/8_route.odb $build_dir/8_eco.odb
  exit
}

proc route_round {} {
  detailed_route -output_drc $::report_dir/eco_drc.rpt -verbose 1
  source_hook detailed_route
  check_antennas -report_file $::report_dir/eco_antenna.rpt
  if {[ant::antenna_violation_count] > 0} {
    repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
    detailed_route -output_drc $::report_dir/eco_drc.rpt -verbose 1
    check_antennas -report_file $::report_dir/eco_antenna.rpt
  }

  # Written ahead of extraction, which drops the router's patches
  write_db $::build_dir/8_eco.odb
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::build_dir/8_eco.spef
  read_spef  $::build_dir/8_eco.spef
}

set rounds {}
eco_begin sg13g2_decap_*
if {[llength $outside] > 0} {
  lappend rounds [list 1 [sram_trim $leads 1]]
  read_spef $build_dir/8_route.spef
}
if {$needed} {
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
}
set counts [eco_end]
route_round
set leads [sram_leads]

# Further rounds while a lead is outside the band
set round 1
while {[llength [sram_leads_outside $leads]] > 0 && [incr round] <= 3} {
  eco_begin sg13g2_decap_*
  lappend rounds [list $round [sram_trim $leads $round]]
  eco_end
  route_round
  set leads [sram_leads]
}

# -----------------------------------------------------------------------------
# Timing after
# -----------------------------------------------------------------------------

eco_worst_paths $report_dir/eco_after.rpt
eco_report $report_dir/eco.rpt $before [eco_figures] $counts
sram_trim_report $report_dir/eco_bank_clock.rpt $rounds $leads_before $leads
