# =============================================================================
# utilization.tcl : cell area over row area of the placed top
# =============================================================================

source [file dirname [info script]]/setup.tcl

set stage [setting UTILIZATION_STAGE 3_place]
read_libraries 0
read_db $build_dir/$stage.odb

set block [ord::get_db_block]

# Rows exist only where cells may go: macros, their halos, the channels and
# the south margin under the partitions have none. The band is everything
# from the SRAMs' bottom edge up.
set band_bottom 1e12
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin])}]
  }
}

set rows {band 0.0 margins 0.0}
foreach row [$block getRows] {
  set box  [$row getBBox]
  set part [expr {[$box yMin] >= $band_bottom ? "band" : "margins"}]
  dict set rows $part [expr {[dict get $rows $part] + [um [$box dx]] * [um [$box dy]]}]
}

set cells {band 0.0 margins 0.0}
set counts {band 0 margins 0}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set part [expr {[[$inst getBBox] yMin] >= $band_bottom ? "band" : "margins"}]
  dict set cells $part [expr {[dict get $cells $part] + [um [$master getWidth]] * [um [$master getHeight]]}]
  dict incr counts $part
}

set row_total  [expr {[dict get $rows band] + [dict get $rows margins]}]
set cell_total [expr {[dict get $cells band] + [dict get $cells margins]}]

set report [open $report_dir/${stage}_utilization.rpt w]
puts $report [format "%-10s %12s %12s %8s %12s" part "rows um2" "cells um2" cells "utilization"]
foreach part {band margins} {
  puts $report [format "%-10s %12.0f %12.0f %8d %11.1f%%" $part [dict get $rows $part] [dict get $cells $part] \
    [dict get $counts $part] [expr {100.0 * [dict get $cells $part] / max(1.0, [dict get $rows $part])}]]
}
puts $report [format "%-10s %12.0f %12.0f %8d %11.1f%%" top $row_total $cell_total \
  [expr {[dict get $counts band] + [dict get $counts margins]}] [expr {100.0 * $cell_total / $row_total}]]
close $report
puts [exec cat $report_dir/${stage}_utilization.rpt]

if {$unplaced > 0} {
  error "$unplaced cells are not placed"
}
