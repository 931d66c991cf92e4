# =============================================================================
# place.tcl : timed placement, repair and placed timing reports
# =============================================================================

source [file dirname [info script]]/setup.tcl

read_stage 3_2_scan_stitch
source flow/common/place_setup.tcl

# The top routes up to TopMetal1.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# =============================================================================
# Placement
# =============================================================================

# The placer weights nets by timing but leaves the netlist alone: its own
# repairs strung chains of buffers along the reset and the partitions'
# long nets, where repair after placement builds trees.
global_placement -timing_driven -density [place_density] -skip_initial_place -keep_resize_below_overflow 0

# Repair puts new buffers on the straight line of a net, and fanout trees
# put them at the middle of their sinks. Over a partition or in a channel
# there are no rows, and legalization alone moved such buffers up to 2 mm,
# past the wire they were meant to drive. Each one is taken instead to the
# nearest row at once, before the next repair sees the wires it leaves.
proc row_spans {} {
  set spans {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $spans
}

# A cell goes to the nearest row position: a repeater on a partition net
# lands on the margin beside it.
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
    if {![$master isCore] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set row_y [expr {$first_y + (($y + [$master getHeight] / 2 - $first_y) / $pitch) * $pitch}]
    set on_row 0
    if {[dict exists $spans $row_y]} {
      foreach span [dict get $spans $row_y] {
        if {$x + $width / 2 >= [lindex $span 0] && $x + $width / 2 <= [lindex $span 1]} {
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
    if {$distance > [dbu 100]} {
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

set pull_report [open $report_dir/3_place_pulls.rpt w]
pull_onto_rows "after placement"

# Reset branches to the partitions and the margins
# The synchronized core reset reaches every flop of the band, the four
# partitions and the margins' local reset registers, and the reset port
# reaches the local resets' test-mode bypasses. The far sinks get buffers
# of their own beside the driver, one for the partitions' pins, which lie
# in a line over the partitions, and one for each margin, so that the
# band's tree is not strung out along the margins.
proc split_reset {net prefix x y} {
  set branches {partitions {} west {} east {}}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set x [lindex [$inst getLocation] 0]
    if {[[$inst getMaster] getName] eq "iqc_channel"} {
      dict lappend branches partitions $pin
    } elseif {[lindex [$inst getLocation] 1] < $::band_bottom && $x < $::partition_west} {
      dict lappend branches west $pin
    } elseif {[lindex [$inst getLocation] 1] < $::band_bottom && $x > $::partition_east} {
      dict lappend branches east $pin
    }
  }
  dict for {branch pins} $branches {
    if {[llength $pins] == 0} {
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list [um $x] [um $y]] \
      -buffer_name ${prefix}_$branch -net_name ${prefix}_$branch
    puts "$prefix branch $branch: [llength $pins] sinks"
  }
}

set block [ord::get_db_block]
set partition_box [[$block findInst u_channel0] getBBox]
set partition_west [$partition_box xMin]
set partition_east [$partition_box xMax]
set band_bottom [$partition_box yMax]
set reset_net [[[$block findInst u_channel0] findITerm rst_n] getNet]
set reset_driver [[$reset_net getFirstOutput] getInst]
split_reset $reset_net reset {*}[$reset_driver getLocation]

# Nets from the reset region to the margins' bypasses
set core_reset [$block findGroup core_reset]
set split 0
foreach inst [$core_reset getInsts] {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [$output getNet] eq $reset_net} {
    continue
  }
  set far 0
  foreach iterm [[$output getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {$y < $band_bottom && ($x < $partition_west || $x > $partition_east)} {
      set far 1
    }
  }
  if {$far} {
    split_reset [$output getNet] reset_port[incr split] {*}[$inst getLocation]
  }
}
global_connect

partition_net_layers

estimate_parasitics -placement
repair_design
pull_onto_rows "after design repair"

estimate_parasitics -placement
repair_design
pull_onto_rows "after second design repair"

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
pull_onto_rows "after timing repair"

# Scan inputs back on their source nets
# Repair may put a flop's scan input behind a buffer of its own while the
# other loads of the same Q share another, and a chain trace that follows
# buffers then takes the wrong one. Where a net has two buffers or more,
# the scan input goes back onto it, and buffers left without loads are
# taken out.
proc buffer_source {net} {
  set buffers {}
  for {set level 0} {$level < 16} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return [list $net $buffers]
    }
    lappend buffers [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $buffers]
}

set scan_inputs {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
    lappend scan_inputs $scan_input
  }
}
set rejoined 0
set removed 0
foreach scan_input $scan_inputs {
  lassign [buffer_source [$scan_input getNet]] source buffers
  set most_buffers 0
  foreach net [concat [list $source] [lmap buffer $buffers {[$buffer findITerm X] getNet}]] {
    set count 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        incr count
      }
    }
    set most_buffers [expr {max($most_buffers, $count)}]
  }
  if {[llength $buffers] == 0 || $most_buffers < 2} {
    continue
  }
  $scan_input disconnect
  $scan_input connect $source
  incr rejoined
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
  }
}
puts "scan inputs rejoined to their source: $rejoined, buffers removed: $removed"

# Legalization moves over 100 um
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst [$block getInsts] {
  lassign [dict get $before [$inst getName]] x y
  lassign [$inst getLocation] nx ny
  if {abs($nx - $x) + abs($ny - $y) > [dbu 100]} {
    puts $pull_report [format "%-24s %-60s %9.1f %9.1f -> %9.1f %9.1f" legalization [$inst getName] \
      [um $x] [um $y] [um $nx] [um $ny]]
  }
}
close $pull_report
optimize_mirroring
check_placement -verbose

write_stage 3_place

# =============================================================================
# Placed timing
# =============================================================================

source [file dirname [info script]]/timing.tcl
