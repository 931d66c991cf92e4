# =============================================================================
# pdn.tcl : partition power grid and bank connections
# =============================================================================

source flow/iqc_channel/settings.tcl
set read_physical 0
source flow/common/libraries.tcl

read_db $build_dir/2_scan_swap.odb
source flow/common/rc.tcl
read_sdc $sdc_file

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid: Metal1 rails tied straight to TopMetal1, the supply pins
# -----------------------------------------------------------------------------

# Metal5 runs the same way as the rails and would only stand in the way of
# their via stacks, so it carries straps over the banks alone.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins

# The straps end at the core's edge. Extended to the die, each would also
# get a short pin at both ends, which the top can take for the whole pin.
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_tm1_width \
  -pitch $strap_tm1_pitch -offset $strap_tm1_offset -spacing [expr {$strap_tm1_pitch / 2 - $strap_tm1_width}]

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# -----------------------------------------------------------------------------
# Bank grid: Metal5 across the banks' Metal4 supply pins
# -----------------------------------------------------------------------------

define_pdn_grid -name bank_grid -macro -cells RM_IHPSG13_1P_256x48_c2_bm_bist \
  -voltage_domains CORE -grid_over_boundary

add_pdn_stripe -grid bank_grid -layer Metal5 -width $macro_m5_width \
  -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 4}] \
  -spacing [expr {$macro_m5_pitch / 2 - $macro_m5_width}]

add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid bank_grid -layers {Metal5 TopMetal1}

pdngen

# -----------------------------------------------------------------------------
# Checkpoint
# -----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS
write_db  $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
