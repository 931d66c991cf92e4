# =============================================================================
# floorplan.tcl : partition outline, banks and pins
# =============================================================================

source flow/iqc_channel/settings.tcl
source flow/common/libraries.tcl
source flow/common/rc.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $sdc_file

# -----------------------------------------------------------------------------
# Outline and rows
# -----------------------------------------------------------------------------

set core_right [expr {$die_width - $core_margin_x}]
set core_top   [expr {$die_height - $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_right $core_top]
source flow/common/tracks.tcl
source_hook floorplan

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# -----------------------------------------------------------------------------
# Banks
# -----------------------------------------------------------------------------

# The four banks are found by master and taken in name order: the first two
# form the north pair, west to east, and the last two the south pair.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
    lappend banks [list [$inst getName] $inst]
  }
}
if {[llength $banks] != 4} {
  error "expected 4 banks, found [llength $banks]"
}
set banks [lmap entry [lsort -index 0 $banks] {lindex $entry 1}]

set bank_master [[lindex $banks 0] getMaster]
set bank_width  [expr {[$bank_master getWidth] / 1000.0}]
set bank_height [expr {[$bank_master getHeight] / 1000.0}]
set bank_east   [expr {$core_right - $bank_east_gap}]
set bank_west   [expr {$bank_east - 2 * $bank_width - $bank_pair_gap}]
set site_x      0.48
set bank_west   [expr {$core_margin_x + floor(($bank_west - $core_margin_x) / $site_x) * $site_x}]
set bank_x      [list $bank_west [expr {$bank_west + $bank_width + $bank_pair_gap}]]

# North pair: pins at the bottom edge (R0), against the core's top edge.
# South pair: mirrored (MX) so that the pins face north, on the core's bottom edge.
set north_y [expr {$core_top - $bank_height}]
set south_y $core_margin_y
foreach inst $banks x [concat $bank_x $bank_x] y [list $north_y $north_y $south_y $south_y] \
    orient {R0 R0 MX MX} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Rows under the banks and their halos are removed
cut_rows -halo_width_x $bank_halo_x -halo_width_y $bank_halo_y

# The channel between the two banks of a pair is too narrow for useful logic
# and would only trap cells away from their nets, so it is blocked.
set gap_west [expr {$bank_west + $bank_width}]
set gap_east [expr {$gap_west + $bank_pair_gap}]
foreach {y0 y1} [list [expr {$north_y - $bank_halo_y}] $core_top $south_y [expr {$south_y + $bank_height + $bank_halo_y}]] {
  set dbu [$block getDbUnitsPerMicron]
  odb::dbBlockage_create $block [expr {round($gap_west * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($gap_east * $dbu)}] [expr {round($y1 * $dbu)}]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set west_pins   [port_names {in_valid in_i[*] in_q[*] in_gain[*]}]
set east_pins   [port_names {out_valid out_i[*] out_q[*] out_gain[*]}]
set north_west  [port_names {cfg_* coef_* scan_in[*]}]
set north_east  [port_names {snap_* sts_* scan_out[*]}]
set north_clock [port_names {clk rst_n test_mode scan_en}]

# Samples enter and leave level with the band, where the corrector runs
set band_low  [expr {$south_y + $bank_height + $bank_halo_y}]
set band_high [expr {$north_y - $bank_halo_y}]
set strip_west [expr {$bank_east + $bank_halo_x}]

set_io_pin_constraint -pin_names $west_pins   -region left:$band_low-$band_high
set_io_pin_constraint -pin_names $east_pins   -region right:$band_low-$band_high
set_io_pin_constraint -pin_names $north_west  -region top:[join $north_west_window -]
set_io_pin_constraint -pin_names $north_clock -region top:[join $north_clock_window -]
set_io_pin_constraint -pin_names $north_east  -region top:$strip_west-$core_right
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -min_distance 2 -min_distance_in_tracks

# -----------------------------------------------------------------------------
# Output stage
# -----------------------------------------------------------------------------

# The registers that drive out_*, snap_* and sts_* belong in the strip east
# of the banks, beside their pins and the top's output registers. An
# inclusive region holds them there and leaves the strip open to other cells.
set dbu [$block getDbUnitsPerMicron]
set strip [odb::dbRegion_create $block east_strip]
$strip setRegionType INCLUSIVE
odb::dbBox_create $strip [expr {round($strip_west * $dbu)}] [expr {round($core_margin_y * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round($core_top * $dbu)}]
set strip_group [odb::dbGroup_create $strip east_strip]

set strip_count 0
foreach port [concat $east_pins [port_names {snap_valid snap_last snap_data[*] sts_ready sts_set_done sts_drop}]] {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$inst getMaster] isSequential]} {
      $strip_group addInst $inst
      incr strip_count
    }
  }
}
puts "east strip: $strip_count output registers"

# -----------------------------------------------------------------------------
# Checkpoint
# -----------------------------------------------------------------------------

report_design_area
write_db  $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
