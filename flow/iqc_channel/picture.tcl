# =============================================================================
# picture.tcl : picture of the placed or routed partition
# =============================================================================

source flow/iqc_channel/settings.tcl
set sram_macros {RM_IHPSG13_1P_256x48_c2_bm_bist}
set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "placed"}]

if {$stage eq "routed"} {
  read_def $build_dir/final.def

  # Signal wires over the cells, without the supply straps
  save_image -width 1600 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} \
    $report_dir/iqc_channel_routed.png
} else {
  read_def $build_dir/6_placed.def

  # Cells and banks only; the grid would hide them
  save_image -width 1600 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} -display_option {Layers/Metal5 false} \
    $report_dir/iqc_channel_placed.png
}
