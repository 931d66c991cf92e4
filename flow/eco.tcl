# =============================================================================
# eco.tcl : timing and electrical ECO on a routed database
# =============================================================================

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

proc eco_figures {} {
  set figures [dict create]
  dict set figures setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  dict set figures setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  dict set figures hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  dict set figures hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  dict set figures slew      [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout    [sta::max_fanout_violation_count]
  dict set figures cells     [llength [[ord::get_db_block] getInsts]]
  return $figures
}

proc eco_worst_paths {report_file} {
  with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 3 -format end
    report_checks -path_delay min -group_path_count 3 -format end
    report_checks -path_delay min -fields {slew cap input_pins} -digits 3
  }
  set stream [open $report_file w]
  puts $stream $paths
  close $stream
}

proc eco_needed {figures setup_target hold_target} {
  return [expr {[dict get $figures setup_wns] < $setup_target
                || [dict get $figures hold_wns] < $hold_target
                || [dict get $figures slew] > 0
                || [dict get $figures capacitance] > 0
                || [dict get $figures fanout] > 0}]
}

# -----------------------------------------------------------------------------
# Cells and nets before the repair
# -----------------------------------------------------------------------------

# Placement and master of every cell, and the pins of every signal net,
# so that only what the repair changed is legalized and rerouted.
proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc eco_signal_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [eco_net_pins $net]
  }
  return $nets
}

# -----------------------------------------------------------------------------
# Decap taken out and put back
# -----------------------------------------------------------------------------

# The free rows are full of decap, so new and resized cells have no room.
# The decap comes out before the repair and goes back where it stood, less
# the cells that a repaired cell now covers.
proc eco_remove_decap {pattern} {
  set removed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match $pattern [$master getName]]} continue
    lappend removed [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
  return $removed
}

proc eco_restore_decap {removed moved_boxes} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set by_row [dict create]
  foreach box $moved_boxes {
    dict lappend by_row [lindex $box 1] $box
  }
  set restored 0
  set lost 0
  foreach entry $removed {
    lassign $entry name master_name x y orient
    set master [$db findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set covered 0
    if {[dict exists $by_row $y]} {
      foreach box [dict get $by_row $y] {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x} {
          set covered 1
          break
        }
      }
    }
    if {$covered} {
      incr lost
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  return [list $restored $lost]
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# One round: repair on the extracted parasitics, legalize only the new and
# resized cells, put the decap back, and reroute the nets whose pins
# changed or moved. Returns the counts of changed cells, rerouted nets and
# decap restored and lost.
proc eco_repair {setup_margin hold_margin decap_pattern {slew_margin 0}} {
  eco_begin $decap_pattern
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  return [eco_end]
}

# An edit session: cells, nets and decap as they stood, and the router's
# incremental mode, until eco_end legalizes and reroutes what changed.
proc eco_begin {decap_pattern} {
  set ::eco_cells_before [eco_snapshot]
  set ::eco_nets_before [eco_signal_nets]
  global_route -start_incremental
  set ::eco_decap [eco_remove_decap $decap_pattern]
}

proc eco_end {} {
  set block [ord::get_db_block]
  set cells_before $::eco_cells_before
  set nets_before $::eco_nets_before
  set decap $::eco_decap

  # Unchanged cells are locked, so that only new and resized ones move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set moved_boxes {}
  set touched_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
    set box [$inst getBBox]
    lappend moved_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend touched_cells $inst
  }
  lassign [eco_restore_decap $decap $moved_boxes] restored lost
  global_connect

  # Nets on a new, resized or moved cell, and nets whose pins changed
  set touched_nets [dict create]
  foreach inst $touched_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched_nets [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [eco_net_pins $net]} {
      dict set touched_nets $name $net
    }
  }
  dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  puts [format "eco: %d cells new, resized or moved, %d nets rerouted, decap %d restored and %d lost" \
    [llength $touched_cells] [dict size $touched_nets] $restored $lost]
  return [list [llength $touched_cells] [dict size $touched_nets] $restored $lost]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

proc eco_report {report_file before after counts} {
  set stream [open $report_file w]
  puts $stream [format "%-26s %12s %12s" figure before after]
  foreach {key label} {
    setup_wns   "setup WNS (ns)"
    setup_tns   "setup TNS (ns)"
    hold_wns    "hold WNS (ns)"
    hold_tns    "hold TNS (ns)"
    slew        "slew violations"
    capacitance "load violations"
    fanout      "fanout violations"
    cells       "cells"
  } {
    set was [dict get $before $key]
    set now [expr {$after eq "" ? "-" : [dict get $after $key]}]
    if {[string is double -strict $was] && ![string is integer -strict $was]} {
      set was [format %.3f $was]
      if {$now ne "-"} {
        set now [format %.3f $now]
      }
    }
    puts $stream [format "%-26s %12s %12s" $label $was $now]
  }
  if {$counts ne ""} {
    lassign $counts cells nets restored lost
    puts $stream [format "%-26s %12d" "cells changed" $cells]
    puts $stream [format "%-26s %12d" "nets rerouted" $nets]
    puts $stream [format "%-26s %12d" "decap restored" $restored]
    puts $stream [format "%-26s %12d" "decap lost" $lost]
  } else {
    puts $stream "no repair needed: every figure within its target"
  }
  close $stream
  puts [exec cat $report_file]
}
