# =============================================================================
# finish.tcl : filler cells, final views and extracted timing
# =============================================================================

source [file dirname [info script]]/setup.tcl

read_routed_stage 5_eco
set_thread_count $::env(ROUTE_THREADS)

# =============================================================================
# Filler cells
# =============================================================================

# Plain fill only: decap cells placed after routing break M1.b
filler_placement -prefix FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# =============================================================================
# Final views
# =============================================================================

# Written ahead of extraction, which drops the router's patches
write_stage 6_finish
write_verilog $build_dir/final.v
file copy -force $build_dir/6_finish.def $build_dir/final.def

# =============================================================================
# Extracted timing
# =============================================================================

kit_cut_resistance
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/final.spef
read_corner_spefs $build_dir/final.spef

source [file dirname [info script]]/stage_timing.tcl
report_stage_timing 6_final

check_antennas -report_file $report_dir/6_final_antenna.rpt
