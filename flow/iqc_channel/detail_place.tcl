# =============================================================================
# detail_place.tcl : design repair, legal placement and placed timing
# =============================================================================

source flow/iqc_channel/settings.tcl
set read_physical 0
source flow/common/libraries.tcl

read_db $build_dir/5_scan_stitch.odb
source flow/common/rc.tcl
read_sdc $sdc_file
source flow/common/place_setup.tcl

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Every port that switches gets its own buffer, so that the top sees one
# known load and drive at each pin.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
source_hook detail_place

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

source flow/iqc_channel/spares.tcl

# -----------------------------------------------------------------------------
# Legalize
# -----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
source flow/common/reports.tcl
write_placed_reports $report_dir placed $unit_patterns $source_patterns

write_db  $build_dir/6_placed.odb
write_def $build_dir/6_placed.def
write_verilog $build_dir/6_placed.v
