# =============================================================================
# libraries.tcl : cell and macro views for one corner
# =============================================================================

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
set corner       [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

# Corner names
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

# Physical views, only when no checkpoint carries them
if {![info exists read_physical] || $read_physical} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach macro $sram_macros {
    read_lef $sram_dir/lef/$macro.lef
  }
}

# Timing views
read_liberty $platform_dir/lib/$cell_corner($corner).lib
foreach macro $sram_macros {
  read_liberty $sram_dir/lib/${macro}_$sram_corner($corner).lib
}
