# =============================================================================
# route.tcl : global route, antennas, decap and detailed route
# =============================================================================

source flow/iqc_channel/settings.tcl
set read_physical 0
source flow/iqc_channel/corners.tcl

read_db $build_dir/7_cts.odb
source flow/common/rc.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source flow/common/place_setup.tcl
set_thread_count $route_threads

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Metal2 is held back the most: crowding it slows detailed routing far more
# than it gains at global route.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/route_congestion.rpt
source_hook global_route

estimate_parasitics -global_routing
with_output_to_variable summary {
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
}
puts "global route: [string trim $summary]"

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
source flow/common/reports.tcl
write_placed_reports $report_dir global_route $unit_patterns $source_patterns

# Detailed routing starts only from a route that nearly meets timing
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$worst_setup < $route_least_slack || $worst_hold < $route_least_slack} {
  error "global route: worst setup $worst_setup ns, hold $worst_hold ns, under $route_least_slack ns"
}

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $report_dir/route_antenna_global.rpt

# -----------------------------------------------------------------------------
# Decap
# -----------------------------------------------------------------------------

# Decap goes into the free rows before detailed routing, where the router
# works around its Metal1. Filler cells close the gaps that are left after
# routing.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc cell_area {block dbu pattern} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match $pattern [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set free_area [expr {$row_area - [cell_area $block $dbu *]}]

# The decap cells are placed by row, widest first, into every run of free
# sites. The gaps narrower than the smallest decap are left to the filler
# cells after routing.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set decap_masters {}
foreach name $decap_cells {
  set master [[ord::get_db] findMaster $name]
  lappend decap_masters [list $master [expr {[$master getWidth] / $site_width}]]
}
set decap_masters [lsort -integer -decreasing -index 1 $decap_masters]

set rows_by_y {}
foreach row [$block getRows] {
  dict set rows_by_y [[$row getBBox] yMin] $row
}
set taken {}
proc mark_taken {rows_by_y box site_width} {
  upvar taken taken
  set rows $rows_by_y
  if {[dict exists $rows_by_y [$box yMin]] && [$box dy] <= [[[dict get $rows_by_y [$box yMin]] getSite] getHeight]} {
    set rows [dict create [$box yMin] [dict get $rows_by_y [$box yMin]]]
  }
  dict for {y row} $rows {
    set row_box [$row getBBox]
    if {[$box yMax] <= $y || [$box yMin] >= [$row_box yMax]} continue
    if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
    set first [expr {max(0, ([$box xMin] - [$row_box xMin]) / $site_width)}]
    set last  [expr {min([$row getSiteCount], ([$box xMax] - [$row_box xMin] + $site_width - 1) / $site_width)}]
    dict lappend taken $y [list $first $last]
  }
}
foreach inst [$block getInsts] {
  mark_taken $rows_by_y [$inst getBBox] $site_width
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    mark_taken $rows_by_y [$blockage getBBox] $site_width
  }
}

set decap_count 0
dict for {y row} $rows_by_y {
  set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  lappend spans [list [$row getSiteCount] [$row getSiteCount]]
  set free_from 0
  set x0 [[$row getBBox] xMin]
  foreach span $spans {
    lassign $span first last
    while {$free_from < $first} {
      set placed 0
      foreach entry $decap_masters {
        lassign $entry master sites
        if {$free_from + $sites <= $first} {
          set inst [odb::dbInst_create $block $master DECAP_$decap_count]
          $inst setOrient [$row getOrient]
          $inst setLocation [expr {$x0 + $free_from * $site_width}] $y
          $inst setPlacementStatus PLACED
          incr decap_count
          incr free_from $sites
          set placed 1
          break
        }
      }
      if {!$placed} break
    }
    set free_from [expr {max($free_from, $last)}]
  }
}
global_connect
check_placement -verbose

set decap_area [cell_area $block $dbu sg13g2_decap_*]
set stream [open $report_dir/route_decap.rpt w]
puts $stream [format "%-24s %14.1f" "row area (um2)" $row_area]
puts $stream [format "%-24s %14.1f" "free row area (um2)" $free_area]
puts $stream [format "%-24s %14.1f" "decap area (um2)" $decap_area]
puts $stream [format "%-24s %14.1f" "decap share (%)" [expr {100.0 * $decap_area / $free_area}]]
close $stream
puts "decap: [format %.1f [expr {100.0 * $decap_area / $free_area}]]% of [format %.0f $free_area] um2 of free rows"

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
source_hook detailed_route

check_antennas -report_file $report_dir/route_antenna.rpt

write_db  $build_dir/8_route.odb
write_def $build_dir/8_route.def
