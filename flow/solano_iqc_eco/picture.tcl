# =============================================================================
# picture.tcl : the patched register area with revision 2's nets
# =============================================================================

source flow/solano_iqc/setup.tcl

set image [setting PICTURE_FILE $report_dir/eco_patch.png]

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach sram $sram_macros {
  read_lef $sram_dir/lef/$sram.lef
}
read_lef [partition_view iqc_channel*.lef]
read_def $build_dir/final.def

# Nets and spare cells of the patch, from the stage's own lists
set stream [open $report_dir/eco_touched_nets.rpt]
set nets [split [string trim [read $stream]] \n]
close $stream
set stream [open $report_dir/eco_spares_used.rpt]
set spares [split [string trim [read $stream]] \n]
close $stream

# Wiring hidden, so that the patch's nets and cells stand out
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal1" visible true
gui::set_display_controls "Instances/Physical/*" visible false
foreach net $nets {
  select -type Net -name $net -highlight 0
}
foreach inst $spares {
  select -type Inst -name $inst -highlight 1
}
gui::clear_selections

# The band above the SRAMs around the register logic
save_image -area {420 2760 1100 2978} -resolution 0.8 $image
exit
