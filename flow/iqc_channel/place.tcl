# =============================================================================
# place.tcl : timing-driven global placement
# =============================================================================

source flow/iqc_channel/settings.tcl
set read_physical 0
source flow/common/libraries.tcl

read_db $build_dir/3_pdn.odb
source flow/common/rc.tcl
read_sdc $sdc_file
source flow/common/place_setup.tcl

global_placement -timing_driven -density $place_density
source_hook place

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db  $build_dir/4_place.odb
write_def $build_dir/4_place.def
