# =============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# =============================================================================

set level    $::env(LEVEL)
set database $::env(DATABASE)
set script   $::env(FLOORPLAN_SCRIPT)

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts [format "pass  %-28s %s" $name $detail]
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# -----------------------------------------------------------------------------
# Targets by level
# -----------------------------------------------------------------------------

# Pin sides: each port pattern and the die edge it must lie on
# Macro rule: which way the SRAMs' pin edges face
if {$level eq "iqc_channel"} {
  set utilization_target 62.0
  set top_signal_layer   Metal5
  set sram_pattern       RM_IHPSG13_*
  set sram_halo          10.0
  set sram_pins_face     band
  set chain_count        8
  set pin_sides {
    in_*      west
    out_*     east
    *         north
  }
} else {
  set utilization_target 64.0
  set top_signal_layer   TopMetal1
  set sram_pattern       RM_IHPSG13_*
  set sram_halo          10.0
  set sram_pins_face     north
  set chain_count        6
  set pin_sides {
    rx*       west
    bb*       east
    *         north
  }
}
set max_chain_length 1000

# -----------------------------------------------------------------------------
# Utilization over row area
# -----------------------------------------------------------------------------

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![$master isFiller] && ![string match sg13g2_decap* [$master getName]] \
      && [$master getType] ne "CORE_ANTENNACELL"} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $cell_area / $row_area}]
# The target holds at placement. A routed database carries the tree and
# repair cells too, so there the figure is printed and judged nowhere: a
# metal-only revision keeps its base's placement, which the frozen check
# of sign-off compares.
if {[info exists ::env(ROUTED_STAGE)] && $::env(ROUTED_STAGE)} {
  puts [format "note  %-28s %.1f%% of %.0f um2 rows on the routed database, not judged (target %.0f%% at placement)" \
    utilization $utilization $row_area $utilization_target]
} else {
  verdict utilization [expr {$utilization <= $utilization_target + 1.0 && $utilization >= $utilization_target - 5.0}] \
    [format "%.1f%% of %.0f um2 rows, target %.0f%%" $utilization $row_area $utilization_target]
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------

set die [$block getDieArea]
set wrong_side {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set sigtype [$bterm getSigType]
  if {$sigtype eq "POWER" || $sigtype eq "GROUND"} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  foreach {pattern expected} $pin_sides {
    if {[string match $pattern $name]} {
      break
    }
  }
  if {$side ne $expected} {
    lappend wrong_side "$name:$side"
  }
}
verdict pin_sides [expr {[llength $wrong_side] == 0}] \
  "[llength [$block getBTerms]] ports, [llength $wrong_side] off their edge [lrange $wrong_side 0 5]"

# -----------------------------------------------------------------------------
# Macros: orientation and keep-outs
# -----------------------------------------------------------------------------

set srams {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    if {[string match $sram_pattern [$master getName]]} {
      lappend srams $inst
    }
  }
}

# Centre of a macro's signal pins against the centre of the macro
proc pin_centre_y {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set sigtype [[$iterm getMTerm] getSigType]
    if {$sigtype eq "POWER" || $sigtype eq "GROUND"} {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set misfaced {}
foreach inst $srams {
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set pins [pin_centre_y $inst]
  if {$sram_pins_face eq "band"} {
    set ok [expr {($pins - $middle) * ($core_middle - $middle) > 0}]
  } else {
    set ok [expr {$pins > $middle}]
  }
  if {!$ok} {
    lappend misfaced [$inst getName]
  }
}
verdict macro_orientation [expr {[llength $srams] > 0 && [llength $misfaced] == 0}] \
  "[llength $srams] SRAMs, pins facing the $sram_pins_face; wrong: $misfaced"

# No standard cell within the halo of an SRAM, nor over any macro
set halo [expr {round($sram_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [expr {[lsearch -exact $srams $macro] >= 0 ? $halo : 0}]
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $keep && [$box xMin] < [$mbox xMax] + $keep &&
        [$box yMax] > [$mbox yMin] - $keep && [$box yMin] < [$mbox yMax] + $keep} {
      incr intruders
      break
    }
  }
}
verdict keep_outs [expr {$intruders == 0}] \
  "[llength $macros] macros, $intruders cells inside a keep-out of [format %.0f $sram_halo] um around the SRAMs"

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Height over width: the top about 1:1.2, taller than wide, and the
# partition 3.8:1 to 4.0:1, wider than tall, which sets the top's.
set die_box [$block getDieArea]
set die_width  [um [$die_box dx]]
set die_height [um [$die_box dy]]
if {$level eq "solano_iqc"} {
  set aspect [expr {$die_height / $die_width}]
  set aspect_range {1.18 1.22}
  set aspect_text [format "1:%.3f" $aspect]
} else {
  set aspect [expr {$die_width / $die_height}]
  set aspect_range {3.8 4.0}
  set aspect_text [format "%.3f:1" $aspect]
}
lassign $aspect_range aspect_low aspect_high
verdict outline [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
  [format "%.2f x %.2f um, %s, range %s to %s" $die_width $die_height $aspect_text $aspect_low $aspect_high]

# -----------------------------------------------------------------------------
# Channels between partitions
# -----------------------------------------------------------------------------

# Each partition's nearest neighbour above it, among those that overlap it
# in x, must lie no more than the channel limit away.
if {$level eq "solano_iqc"} {
  set channel_limit 40.0
  set partition_boxes {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "iqc_channel"} {
      lappend partition_boxes [list [$inst getName] [$inst getBBox]]
    }
  }
  set channels {}
  foreach lower $partition_boxes {
    lassign $lower lower_name lower_box
    set gap ""
    foreach upper $partition_boxes {
      lassign $upper upper_name upper_box
      if {[$upper_box yMin] < [$lower_box yMax] ||
          [$upper_box xMax] <= [$lower_box xMin] || [$upper_box xMin] >= [$lower_box xMax]} {
        continue
      }
      set space [um [expr {[$upper_box yMin] - [$lower_box yMax]}]]
      if {$gap eq "" || $space < $gap} {
        set gap $space
        set neighbour $upper_name
      }
    }
    if {$gap ne ""} {
      lappend channels [list $lower_name $neighbour $gap]
    }
  }
  set wide [lmap channel $channels {expr {[lindex $channel 2] > $channel_limit ? $channel : [continue]}}]
  set widths [lsort -real -unique [lmap channel $channels {format %.2f [lindex $channel 2]}]]
  verdict partition_channels [expr {[llength $channels] == [llength $partition_boxes] - 1 && [llength $wide] == 0}] \
    "[llength $channels] channels between [llength $partition_boxes] partitions, widths $widths um, limit [format %.0f $channel_limit] um"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# The clock port that a clock pin traces back to, through buffers,
# inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach input [$inst getITerms] {
      set name [[$input getMTerm] getName]
      if {[$input isInputSignal] && ($name eq "A" || $name eq "CLK")} {
        set next $input
        break
      }
    }
    if {$next eq "NULL"} {
      return [$inst getName]
    }
    set net [$next getNet]
  }
  return "unknown"
}

# The scan loads of a net: SCD pins and scan_out ports, reached directly or
# through buffers that repair put on the net
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend loads [list flop $inst]
      } elseif {$pin eq "A" && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {$pin eq "A" && [string match sg13g2_inv* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend loads [list block "[$inst getName]/$pin"]
      }
    }
  }
  return $loads
}

# Follow each chain from its scan_in port through SCD and Q to a scan_out port
set chains 0
set chain_faults {}
set longest 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set roots {}
  set end ""
  while {$length <= $max_chain_length + 1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end [expr {[llength $loads] == 0 ? "" : "fork: $loads"}]
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind ne "flop"} {
      set end $object
      break
    }
    incr length
    lappend roots [clock_root [$object findITerm CLK]]
    set net [[$object findITerm Q] getNet]
  }
  if {[string match fork* $end]} {
    lappend chain_faults "[$bterm getName]: $end"
    set end ""
  }
set roots [lsort -unique $roots]
  if {$end eq "" || $length > $max_chain_length || [llength $roots] > 1} {
    lappend chain_faults "[$bterm getName]: $length flops, clocks $roots, end '$end'"
  }
  if {$length > 0} {
    incr chains
  }
  set longest [expr {max($longest, $length)}]
}
verdict scan_chains [expr {$chains == $chain_count && [llength $chain_faults] == 0}] \
  "$chains chains of flops (expected $chain_count), longest $longest; faults: [lrange $chain_faults 0 3]"

# Every flop is a scan flop
set plain_flops 0
set plain_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master isSequential] && [$master findMTerm SCD] eq "NULL" && [$master findMTerm GCLK] eq "NULL"} {
    incr plain_flops
    lappend plain_names "[$inst getName] ([$master getName])"
  }
}
verdict scan_flops [expr {$plain_flops == 0}] "$plain_flops registers without a scan input [lrange $plain_names 0 3]"

# -----------------------------------------------------------------------------
# Routing layers in the flow's settings
# -----------------------------------------------------------------------------

set text [read [open $script]]
set layers_ok [regexp -- {set_routing_layers\s+-signal\s+\S+-(\S+)} $text -> signal_top]
verdict routing_layers [expr {$layers_ok && $signal_top eq $top_signal_layer}] \
  "signals up to [expr {$layers_ok ? $signal_top : {unset}}], target $top_signal_layer"

puts "floorplan check of $level: $failures failed"
if {$failures > 0} {
  exit 1
}
