# =============================================================================
# rows.tcl : cells left off the rows taken to the nearest free site
# =============================================================================

# Repair puts new buffers on the straight line of a net, and fanout trees
# put them at the middle of their sinks. Over a partition or in a channel
# there are no rows, and legalization alone moved such buffers up to 2 mm,
# past the wire they were meant to drive. Each one is taken instead to the
# nearest row at once, before the next repair sees the wires it leaves.
#
# The regions of the floorplan keep every other cell out, so a cell of no
# group that stands in one is moved too: legalization had pushed repeaters
# out of the boundary and bus-end regions by up to 1.3 mm.

# Row spans by row bottom, less the regions' boxes
proc row_spans {} {
  set block [ord::get_db_block]
  set region_boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach region_box $region_boxes {
      lassign $region_box rx0 ry0 rx1 ry1
      if {$ry1 <= [$box yMin] || $ry0 >= [$box yMax]} {
        continue
      }
      set cut {}
      foreach piece $pieces {
        lassign $piece x0 x1
        if {$rx1 <= $x0 || $rx0 >= $x1} {
          lappend cut $piece
          continue
        }
        if {$rx0 > $x0} {
          lappend cut [list $x0 $rx0]
        }
        if {$rx1 < $x1} {
          lappend cut [list $rx1 $x1]
        }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      dict lappend spans [$box yMin] $piece
    }
  }
  return $spans
}

# A cell goes to the nearest free row position: a repeater on a partition
# net lands on the margin beside it.
proc nearest_row_point {spans row_ys x y width} {
  set best {}
  set best_cost 1e18
  foreach row_y $row_ys {
    set dy [expr {abs($row_y - $y)}]
    if {$dy >= $best_cost} {
      continue
    }
    foreach span [dict get $spans $row_y] {
      lassign $span x0 x1
      if {$x1 - $x0 < $width} {
        continue
      }
      set nx [expr {min(max($x, $x0), $x1 - $width)}]
      set cost [expr {$dy + abs($nx - $x)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $nx $row_y]
      }
    }
  }
  return $best
}

proc pull_onto_rows {label} {
  set spans [row_spans]
  set row_ys [lsort -integer [dict keys $spans]]
  set first_y [lindex $row_ys 0]
  set pitch [expr {[lindex $row_ys 1] - $first_y}]
  set moved 0
  set farthest 0
  set farthest_name none
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$inst getPlacementStatus] in {FIRM LOCKED COVER} || [$inst getGroup] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set row_y [expr {$first_y + (($y + [$master getHeight] / 2 - $first_y) / $pitch) * $pitch}]
    set on_row 0
    if {[dict exists $spans $row_y]} {
      foreach span [dict get $spans $row_y] {
        if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} {
          set on_row 1
          break
        }
      }
    }
    if {$on_row} {
      continue
    }
    set best [nearest_row_point $spans $row_ys $x $y $width]
    if {$best eq ""} {
      continue
    }
    set distance [expr {abs([lindex $best 0] - $x) + abs([lindex $best 1] - $y)}]
    if {$distance > [dbu 100] && [info exists ::pull_report]} {
      puts $::pull_report [format "%-24s %-60s %9.1f %9.1f -> %9.1f %9.1f" $label [$inst getName] \
        [um $x] [um $y] [um [lindex $best 0]] [um [lindex $best 1]]]
    }
    $inst setLocation {*}$best
    incr moved
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_name [$inst getName]
    }
  }
  puts [format "%s: %d cells taken onto rows, farthest %.1f um (%s)" $label $moved [um $farthest] $farthest_name]
}

# Margins closed during global placement
# The band is sized at the target with the margins' rows counted, so the
# placer, which spreads cells to its density over all rows, spilled the
# solver's registers into the near-empty margins, up to 2 mm from their
# logic. The margins outside the boundary regions are blocked while it
# runs. Repair and the trees put their repeaters there afterwards.
proc block_margins {} {
  set block [ord::get_db_block]
  set partition_box [[lindex [insts_of iqc_channel] 0] getBBox]
  set core [$block getCoreArea]
  set band_bottom 1e12
  foreach inst [insts_of RM_IHPSG13_*] {
    set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin])}]
  }
  set sides [list \
    [list [$core xMin] [expr {[$partition_box xMin] - [dbu 4.0]}]] \
    [list [expr {[$partition_box xMax] + [dbu 4.0]}] [$core xMax]]]
  set blockages {}
  foreach side $sides {
    lassign $side x0 x1
    set cuts {}
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMin] < $band_bottom} {
          lappend cuts [list [$box yMin] [$box yMax]]
        }
      }
    }
    set y [$core yMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut low high
      if {$low > $y} {
        lappend blockages [odb::dbBlockage_create $block $x0 $y $x1 $low]
      }
      set y [expr {max($y, $high)}]
    }
    if {$y < $band_bottom} {
      lappend blockages [odb::dbBlockage_create $block $x0 $y $x1 $band_bottom]
    }
  }
  puts "margins blocked for global placement: [llength $blockages] boxes"
  return $blockages
}

proc unblock_margins {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}
