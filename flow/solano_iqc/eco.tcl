# =============================================================================
# eco.tcl : timing and electrical ECO on the routed top
# =============================================================================

source [file dirname [info script]]/setup.tcl
source flow/eco.tcl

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
# Repair
# =============================================================================

if {![eco_needed $before $eco_setup_target $eco_hold_target]} {
  eco_report $report_dir/5_eco.rpt $before "" ""
  file copy -force $build_dir/5_route.odb $build_dir/5_eco.odb
  file copy -force $build_dir/5_route.def $build_dir/5_eco.def
  exit
}

# Slews are repaired 5% inside their limits: an SRAM data pin came out at
# 0.597 ns against its 0.595 ns in sign-off's extraction.
set counts [eco_repair $eco_setup_margin $eco_hold_margin sg13g2_decap_* 5]
detailed_route -output_drc $report_dir/5_eco_drc.rpt -verbose 1
source_hook detailed_route
check_antennas -report_file $report_dir/5_eco_antenna.rpt
if {[ant::antenna_violation_count] > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route -output_drc $report_dir/5_eco_drc.rpt -verbose 1
  check_antennas -report_file $report_dir/5_eco_antenna.rpt
}

# Written ahead of extraction, which drops the router's patches
write_stage 5_eco

# =============================================================================
# Timing after
# =============================================================================

kit_cut_resistance
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/5_eco.spef
read_corner_spefs $build_dir/5_eco.spef
eco_worst_paths $report_dir/5_eco_after.rpt
eco_report $report_dir/5_eco.rpt $before [eco_figures] $counts
