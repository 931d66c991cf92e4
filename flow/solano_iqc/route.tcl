# =============================================================================
# route.tcl : global route, antennas, decap and detailed route
# =============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/rows.tcl

read_routed_stage 4_cts
source flow/common/place_setup.tcl
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
partition_net_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Global route
# =============================================================================

routing_adjustments
global_route -congestion_report_file $report_dir/5_route_congestion.rpt
source_hook global_route

estimate_parasitics -global_routing
with_output_to_variable summary {
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
}
puts "global route: [string trim $summary]"

# =============================================================================
# Repair on global routes
# =============================================================================

set setup_margin 0.05
set hold_margin  0.10

# The incremental route stops the stage on overflow (GRT-0232), so detailed
# routing starts only from a route without it.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
pull_onto_rows "after repair on global routes"
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
source [file dirname [info script]]/stage_timing.tcl
report_stage_timing 5_global_route

# Detailed routing starts only from a route that nearly meets timing
set route_least_slack -0.10
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$worst_setup < $route_least_slack || $worst_hold < $route_least_slack} {
  write_stage 5_global_route
  error "global route: worst setup $worst_setup ns, hold $worst_hold ns, under $route_least_slack ns"
}

# =============================================================================
# Antennas
# =============================================================================

# The partition's abstract states no antenna values, so the nets that cross
# into a partition are protected by hand: a diode on the rows nearest each
# partition input pin and beside each top gate that a partition output
# drives. The partitions' pins lie where there are no rows. A diode beside
# the driver of a partition input protected nothing in sign-off's check,
# which saw up to 600 um of Metal4 in the lane and channel at the pin.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
proc add_diode {net x y} {
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master antenna_cross_[incr ::diode_count]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
}

set diode_count 0
foreach partition [insts_of iqc_channel] {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {![[$inst getMaster] isCore]} {
        continue
      }
      if {[$iterm isInputSignal] && [$other isOutputSignal]} {
        set box [$iterm getBBox]
        add_diode $net [$box xCenter] [$box yCenter]
      } elseif {![$iterm isInputSignal] && [$other isInputSignal]} {
        add_diode $net {*}[$inst getLocation]
      }
    }
  }
}
puts "antenna diodes at partition crossings: $diode_count"
global_connect
pull_onto_rows "antenna diodes"
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

set antenna_margin 10
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_antennas -report_file $report_dir/5_route_antenna_global.rpt

# =============================================================================
# Decap
# =============================================================================

# Decap goes into the free rows before detailed routing, where the router
# works around its Metal1. Filler cells close the gaps that are left after
# routing.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}

proc cell_area {pattern} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match $pattern [$master getName]]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set free_area [expr {$row_area - [cell_area *]}]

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

# Rows are keyed by their bottom and west end, since the rows cut around
# the partitions and SRAMs leave several at one height.
set rows_by_key {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows_by_key [list [$box yMin] [$box xMin]] $row
}
set taken {}
proc mark_taken {box} {
  upvar #0 rows_by_key rows_by_key taken taken site_width site_width
  dict for {key row} $rows_by_key {
    set row_box [$row getBBox]
    if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
    if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
    set first [expr {max(0, ([$box xMin] - [$row_box xMin]) / $site_width)}]
    set last  [expr {min([$row getSiteCount], ([$box xMax] - [$row_box xMin] + $site_width - 1) / $site_width)}]
    dict lappend taken $key [list $first $last]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    mark_taken [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    mark_taken [$blockage getBBox]
  }
}

set decap_count 0
dict for {key row} $rows_by_key {
  set spans [expr {[dict exists $taken $key] ? [lsort -integer -index 0 [dict get $taken $key]] : {}}]
  lappend spans [list [$row getSiteCount] [$row getSiteCount]]
  set free_from 0
  lassign $key y x0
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

set decap_area [cell_area sg13g2_decap_*]
set stream [open $report_dir/5_route_decap.rpt w]
puts $stream [format "%-24s %14.1f" "row area (um2)" $row_area]
puts $stream [format "%-24s %14.1f" "free row area (um2)" $free_area]
puts $stream [format "%-24s %14.1f" "decap area (um2)" $decap_area]
puts $stream [format "%-24s %14.1f" "decap share (%)" [expr {100.0 * $decap_area / $free_area}]]
close $stream
puts "decap: [format %.1f [expr {100.0 * $decap_area / $free_area}]]% of [format %.0f $free_area] um2 of free rows"

# =============================================================================
# Detailed route
# =============================================================================

detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1
source_hook detailed_route


# Antennas left after routing
# Nets into a partition pin whose last stretch runs over a partition or a
# channel can't get a diode near the pin, so the router's own repair leaves
# them. The decap cell nearest each pin that still fails gives its place to
# a diode, which the router joins to the net's wire. The rows are full of
# decap by now, so legalization can't make room.
proc failing_antenna_pins {report} {
  set stream [open $report]
  set pins {}
  set net ""
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      set current [list $net $pin]
    }
    if {[string match "*VIOLATED*" $line] && [info exists current] && $current ni $pins} {
      lappend pins $current
    }
  }
  close $stream
  return $pins
}

proc nearest_decap {x y} {
  set best NULL
  set best_distance 1e18
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# A diode that the router joins above the failing stretch doesn't help, so
# this runs up to three rounds.
set late_diodes 0
for {set round 1} {$round <= 3} {incr round} {
  check_antennas -report_file $report_dir/5_route_antenna_round$round.rpt
  set failing [failing_antenna_pins $report_dir/5_route_antenna_round$round.rpt]
  if {[llength $failing] == 0} break
  foreach entry $failing {
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    set iterm [$block findITerm $pin_name]
    if {$net eq "NULL" || $iterm eq "NULL"} {
      puts "antenna: no net or pin for $net_name $pin_name"
      continue
    }
    set box [$iterm getBBox]
    set decap [nearest_decap [$box xCenter] [$box yCenter]]
    lassign [$decap getLocation] x y
    set orient [$decap getOrient]
    odb::dbInst_destroy $decap
    set diode [odb::dbInst_create $block $diode_master antenna_late_[incr late_diodes]]
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    puts [format "antenna: round %d, diode at %.2f %.2f for %s" $round [um $x] [um $y] $pin_name]
  }
  global_connect
  check_placement -verbose
  detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1
}
check_antennas -report_file $report_dir/5_route_antenna.rpt

write_stage 5_route
