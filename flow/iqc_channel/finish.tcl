# =============================================================================
# finish.tcl : filler cells, final views and extracted timing
# =============================================================================

source flow/iqc_channel/settings.tcl
set read_physical 0
source flow/iqc_channel/corners.tcl

read_db $build_dir/8_eco.odb
source flow/common/rc.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_thread_count $route_threads

# -----------------------------------------------------------------------------
# Filler cells
# -----------------------------------------------------------------------------

filler_placement -prefix FILLER_ $fill_cells
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db      $build_dir/9_finish.odb
write_def     $build_dir/9_finish.def
write_verilog $build_dir/final.v
file copy -force $build_dir/9_finish.def $build_dir/final.def

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef  $build_dir/final.spef

source flow/common/reports.tcl
write_placed_reports $report_dir final $unit_patterns $source_patterns

with_output_to_variable corner_report {
  report_clock_skew
  foreach corner $corners {
    puts "mean register clock arrival, $corner: [format %.3f [mean_clock_arrival clk $corner]]"
    report_checks -path_delay max -scene $corner -group_path_count 1 -format end
    report_checks -path_delay min -scene $corner -group_path_count 1 -format end
  }
}
set stream [open $report_dir/final_corners.rpt w]
puts $stream $corner_report
close $stream
puts $corner_report

check_antennas -report_file $report_dir/final_antenna.rpt
