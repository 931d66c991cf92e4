# =============================================================================
# corners.tcl : cell and macro views of all three corners
# =============================================================================

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
set corners      {slow typ fast}

array set cell_corner {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
array set sram_corner {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform_dir/lib/$cell_corner($corner).lib
  foreach macro $sram_macros {
    read_liberty -corner $corner $sram_dir/lib/${macro}_$sram_corner($corner).lib
  }
}
