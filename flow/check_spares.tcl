# =============================================================================
# check_spares.tcl : spare-cell clusters, their share and reach
# =============================================================================

set level       $::env(LEVEL)
set database    $::env(DATABASE)
set min_share   [expr {[info exists ::env(SPARE_SHARE_PCT)] ? $::env(SPARE_SHARE_PCT) : 1.0}]
set max_reach   [expr {[info exists ::env(SPARE_REACH_UM)] ? $::env(SPARE_REACH_UM) : 0.0}]

# Spares that an ECO has wired in are logic now: they leave the tie test
# and the free share, and the list must name existing spares
set used {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set stream [open $::env(USED_SPARES)]
  set used [lsearch -all -inline -not [split [string trim [read $stream]] \n] {}]
  close $stream
}

set_thread_count 4

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts [format "pass  %-20s %s" $name $detail]
  } else {
    puts [format "FAIL  %-20s %s" $name $detail]
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------

# Spare cells are named spare_N_CELL by the flow. Fill, decap and antenna
# cells are physical only, so they stay out of the instance count.
set logic_count 0
set clusters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller] || [$master getType] eq "CORE_ANTENNACELL"} {
    continue
  }
  incr logic_count
  if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
    dict lappend clusters $index $inst
  }
}

# Repair may put a buffer between a tie and the spare flop, which is not
# kept from it: the trace goes back through buffers and inverters.
proc tie_source {net} {
  set buffers 0
  while {$net ne "NULL" && $buffers < 8} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list NULL $buffers]
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      return [list $net $buffers]
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr buffers
  }
  return [list NULL $buffers]
}

set spare_count 0
set used_count 0
set buffered 0
set faults {}
set centres {}
dict for {index members} $clusters {
  foreach inst $members {
    if {[$inst getName] in $used} {
      incr used_count
    } else {
      incr spare_count
    }
  }

  # Members by kind, and the nets that the cluster's tie cells drive
  set ties {}
  set flops 0
  set gates 0
  set tie_nets {}
  foreach inst $members {
    set master [$inst getMaster]
    if {[string match sg13g2_tie* [$master getName]]} {
      lappend ties $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend tie_nets [[$iterm getNet] getName]
        }
      }
    } elseif {[$master findMTerm SCD] ne "NULL"} {
      incr flops
    } else {
      incr gates
    }
  }
  if {[llength $ties] == 0 || $flops == 0 || $gates == 0} {
    lappend faults "spare_$index: [llength $ties] ties, $flops scan flops, $gates gates"
    continue
  }

  # Every input other than the clock sits on one of the cluster's ties
  foreach inst $members {
    if {[$inst getName] in $used} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm isClocked]} continue
      lassign [tie_source [$iterm getNet]] net buffers
      if {$net eq "NULL" || [$net getName] ni $tie_nets} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] not tied"
      } elseif {$buffers > 0} {
        incr buffered
      }
    }
  }

  # The cluster's centre, from the bounding box of its members
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst $members {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend centres [list [um [expr {($x0 + $x1) / 2.0}]] [um [expr {($y0 + $y1) / 2.0}]]]
}

set missing {}
foreach name $used {
  if {[$block findInst $name] eq "NULL" || ![regexp {^spare_\d+_} $name]} {
    lappend missing $name
  }
}
if {[llength $used] > 0} {
  verdict spares_used [expr {[llength $missing] == 0 && $used_count == [llength $used]}] \
    "[llength $used] spare cells wired in by an ECO, left out of the tie test and the share; unknown: $missing"
}

set share [expr {100.0 * $spare_count / max(1, $logic_count)}]
verdict spare_clusters [expr {[dict size $clusters] > 0 && [llength $faults] == 0}] \
  "[dict size $clusters] clusters of gates, a scan flop and a tie, $buffered inputs tied through a buffer; faults: [lrange $faults 0 4]"
verdict spare_share [expr {$share >= $min_share}] \
  [format "%d free spare cells of %d instances, %.2f%% (at least %.1f%%)" $spare_count $logic_count $share $min_share]

# -----------------------------------------------------------------------------
# Reach over the core
# -----------------------------------------------------------------------------

# The point of the core farthest from every cluster is a corner, a point
# where the bisector of two clusters meets the core's edge, or the centre
# of a circle through three clusters. Each candidate is tested, so the
# figure is exact for cluster centres.
proc nearest {x y} {
  set best 1e18
  foreach centre $::centres {
    lassign $centre cx cy
    set best [expr {min($best, ($x - $cx) ** 2 + ($y - $cy) ** 2)}]
  }
  return [expr {sqrt($best)}]
}

if {$max_reach > 0} {
  set core [$block getCoreArea]
  set core_x0 [um [$core xMin]]
  set core_y0 [um [$core yMin]]
  set core_x1 [um [$core xMax]]
  set core_y1 [um [$core yMax]]
  set inside {{x y} {expr {$x >= $::core_x0 - 1e-6 && $x <= $::core_x1 + 1e-6 && $y >= $::core_y0 - 1e-6 && $y <= $::core_y1 + 1e-6}}}

  set candidates [list [list $core_x0 $core_y0] [list $core_x0 $core_y1] [list $core_x1 $core_y0] [list $core_x1 $core_y1]]
  set count [llength $centres]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $centres $i] ax ay
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $centres $j] bx by

      # Bisector: points with (b - a) . p = (|b|^2 - |a|^2) / 2
      set nx [expr {$bx - $ax}]
      set ny [expr {$by - $ay}]
      set c  [expr {($bx * $bx + $by * $by - $ax * $ax - $ay * $ay) / 2.0}]
      if {abs($ny) > 1e-9} {
        foreach x [list $core_x0 $core_x1] {
          lappend candidates [list $x [expr {($c - $nx * $x) / $ny}]]
        }
      }
      if {abs($nx) > 1e-9} {
        foreach y [list $core_y0 $core_y1] {
          lappend candidates [list [expr {($c - $ny * $y) / $nx}] $y]
        }
      }

      for {set k [expr {$j + 1}]} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set d [expr {2.0 * ($ax * ($by - $cy) + $bx * ($cy - $ay) + $cx * ($ay - $by))}]
        if {abs($d) < 1e-9} continue
        set a2 [expr {$ax * $ax + $ay * $ay}]
        set b2 [expr {$bx * $bx + $by * $by}]
        set c2 [expr {$cx * $cx + $cy * $cy}]
        lappend candidates [list [expr {($a2 * ($by - $cy) + $b2 * ($cy - $ay) + $c2 * ($ay - $by)) / $d}] \
                                 [expr {($a2 * ($cx - $bx) + $b2 * ($ax - $cx) + $c2 * ($bx - $ax)) / $d}]]
      }
    }
  }

  set reach 0.0
  set farthest {}
  foreach point $candidates {
    lassign $point x y
    if {![apply $inside $x $y]} continue
    set distance [nearest $x $y]
    if {$distance > $reach} {
      set reach $distance
      set farthest $point
    }
  }
  verdict spare_reach [expr {[llength $centres] > 0 && $reach <= $max_reach}] \
    [format "farthest core point (%.1f, %.1f) um is %.1f um from a cluster (at most %.0f um)" \
      {*}$farthest $reach $max_reach]
} else {
  puts "spare_reach not judged at $level"
}

puts "spare check of $level: $failures failed"
if {$failures > 0} {
  exit 1
}
