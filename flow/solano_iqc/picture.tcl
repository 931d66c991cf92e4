# =============================================================================
# picture.tcl : layout picture of a stage from its DEF
# =============================================================================

source [file dirname [info script]]/setup.tcl

set stage [setting PICTURE_STAGE 3_place]
set image [setting PICTURE_FILE $report_dir/$stage.png]

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach sram $sram_macros {
  read_lef $sram_dir/lef/$sram.lef
}
read_lef [partition_view iqc_channel*.lef]
read_def $build_dir/$stage.def

save_image -resolution 1.5 $image
