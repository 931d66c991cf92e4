# =============================================================================
# grid_check.tcl : TopMetal2 spacing of wide grid lines in a DEF
# =============================================================================

# tclsh grid_check.tcl DESIGN.def
# Wide lines (over 5 um) that run side by side for over 50 um must be at
# least 5 um apart. Exits 1 on a violation, and on a DEF with no TopMetal2.

set wide_width  5.0
set run_length  50.0
set min_spacing 5.0

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh grid_check.tcl DESIGN.def"
  exit 2
}
set stream [open [lindex $argv 0]]
set text [read $stream]
close $stream

if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu]} {
  puts "FAIL  no UNITS line"
  exit 1
}

# =============================================================================
# Special wires on TopMetal2
# =============================================================================

# Each line is {x0 y0 x1 y1} in um, the rectangle of a stripe with square
# ends at its end points.
set lines {}
foreach {whole width x0 y0 x1 y1} [regexp -all -inline \
    {(?:ROUTED|NEW) TopMetal2 (\d+)[^(]*\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)} $text] {
  if {$x1 eq "*"} { set x1 $x0 }
  if {$y1 eq "*"} { set y1 $y0 }
  set half [expr {$width / 2.0}]
  if {$y0 == $y1} {
    lappend lines [list [expr {min($x0, $x1) / double($dbu)}] [expr {($y0 - $half) / $dbu}] \
                        [expr {max($x0, $x1) / double($dbu)}] [expr {($y0 + $half) / $dbu}]]
  } else {
    lappend lines [list [expr {($x0 - $half) / $dbu}] [expr {min($y0, $y1) / double($dbu)}] \
                        [expr {($x0 + $half) / $dbu}] [expr {max($y0, $y1) / double($dbu)}]]
  }
}
if {[llength $lines] == 0} {
  puts "FAIL  no TopMetal2 special wires"
  exit 1
}

# Overlapping pieces of one strap are one line.
proc merge {lines} {
  set merged {}
  foreach line [lsort -real -index 0 [lsort -real -index 1 $lines]] {
    lassign $line x0 y0 x1 y1
    set joined 0
    for {set i 0} {$i < [llength $merged]} {incr i} {
      lassign [lindex $merged $i] a0 b0 a1 b1
      if {$a0 == $x0 && $a1 == $x1 && $y0 <= $b1 && $y1 >= $b0} {
        lset merged $i [list $a0 [expr {min($b0, $y0)}] $a1 [expr {max($b1, $y1)}]]
        set joined 1
        break
      }
      if {$b0 == $y0 && $b1 == $y1 && $x0 <= $a1 && $x1 >= $a0} {
        lset merged $i [list [expr {min($a0, $x0)}] $b0 [expr {max($a1, $x1)}] $b1]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend merged $line
    }
  }
  return $merged
}
set lines [merge [lsort -unique $lines]]

# =============================================================================
# Side by side
# =============================================================================

set wide {}
foreach line $lines {
  lassign $line x0 y0 x1 y1
  if {min($x1 - $x0, $y1 - $y0) > $wide_width} {
    lappend wide $line
  }
}

set faults 0
set closest 1e9
set count [llength $wide]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $wide $i] ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $wide $j] bx0 by0 bx1 by1
    set x_gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set y_gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$x_gap < 0 && $y_gap > 0} {
      set gap $y_gap
      set run [expr {-$x_gap}]
    } elseif {$y_gap < 0 && $x_gap > 0} {
      set gap $x_gap
      set run [expr {-$y_gap}]
    } else {
      continue
    }
    if {$run <= $run_length} {
      continue
    }
    set closest [expr {min($closest, $gap)}]
    if {$gap < $min_spacing - 1e-6} {
      incr faults
      if {$faults <= 10} {
        puts [format "FAIL  %.2f um apart over %.0f um: (%.2f %.2f %.2f %.2f) and (%.2f %.2f %.2f %.2f)" \
          $gap $run $ax0 $ay0 $ax1 $ay1 $bx0 $by0 $bx1 $by1]
      }
    }
  }
}

puts [format "TopMetal2: %d lines, %d wider than %.0f um, closest side by side %.2f um, %d under %.0f um" \
  [llength $lines] $count $wide_width $closest $faults $min_spacing]
exit [expr {$faults > 0}]
