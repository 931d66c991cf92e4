# =============================================================================
# check_sram_clock.tcl : SRAM clock lead at the slow corner
# =============================================================================

set level      $::env(LEVEL)
set database   $::env(DATABASE)
set spef       $::env(SPEF)
set sdc        $::env(SDC)
set min_lead   $::env(MIN_LEAD_NS)
set max_lead   $::env(MAX_LEAD_NS)
set extra_libs [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : {}}]

set_thread_count 4

# -----------------------------------------------------------------------------
# Slow corner views, layout and constraints
# -----------------------------------------------------------------------------

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}
foreach lib $extra_libs {
  read_liberty $lib
}
read_db $database
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Lead of each macro clock pin on the registers' mean arrival
# -----------------------------------------------------------------------------

set mean [mean_clock_arrival clk]
puts [format "%-52s %8.3f ns" "mean register clock arrival, slow" $mean]

set failures 0
set pins [get_pins -quiet -hierarchical */A_CLK]
foreach pin $pins {
  set name [get_full_name $pin]
  with_output_to_variable text { report_arrival -digits 4 $pin }
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    puts [format "FAIL  %-46s no rising clk arrival" $name]
    incr failures
    continue
  }
  set lead [expr {$mean - ($early + $late) / 2.0}]
  set ok [expr {$lead >= $min_lead && $lead <= $max_lead}]
  puts [format "%s  %-46s arrival %.3f:%.3f ns, lead %.3f ns" [expr {$ok ? "pass" : "FAIL"}] $name $early $late $lead]
  if {!$ok} {
    incr failures
  }
}
if {[llength $pins] == 0} {
  puts "FAIL  no SRAM clock pins"
  incr failures
}

puts [format "SRAM clock check of %s: %d pins, lead window %.3f to %.3f ns, %d failed" \
  $level [llength $pins] $min_lead $max_lead $failures]
if {$failures > 0} {
  exit 1
}
