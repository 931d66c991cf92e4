# =============================================================================
# check_routed.tcl : routed level against router and slack targets
# =============================================================================

set level    $::env(LEVEL)
set database $::env(DATABASE)
set drc_file $::env(DRC_REPORT)
set summary  $::env(SUMMARY_REPORT)

read_db $database
set block [ord::get_db_block]

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts [format "pass  %-20s %s" $name $detail]
  } else {
    puts [format "FAIL  %-20s %s" $name $detail]
    incr ::failures
  }
}

# -----------------------------------------------------------------------------
# Router markers
# -----------------------------------------------------------------------------

if {![file exists $drc_file]} {
  verdict router_drc 0 "no report $drc_file"
} else {
  set text [read [open $drc_file]]
  set markers [regexp -all -line {^\s*violation type} $text]
  verdict router_drc [expr {$markers == 0 && [string length [string trim $text]] == 0}] \
    "$markers markers in [file tail $drc_file]"
}

# -----------------------------------------------------------------------------
# Unrouted signal nets
# -----------------------------------------------------------------------------

set unrouted {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
verdict unrouted_nets [expr {[llength $unrouted] == 0}] \
  "[llength $unrouted] signal nets without wires [lrange $unrouted 0 4]"

# -----------------------------------------------------------------------------
# Supply pins and macros
# -----------------------------------------------------------------------------

set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $floating] == 0}] \
  "[llength $floating] supply pins on no net [lrange $floating 0 4]"

set die [$block getDieArea]
set outside {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] ||
      [$inst getPlacementStatus] eq "UNPLACED"} {
    lappend outside [$inst getName]
  }
}
verdict macros [expr {[llength $outside] == 0}] "[llength $outside] macros unplaced or off the die $outside"

# -----------------------------------------------------------------------------
# Slack after extraction
# -----------------------------------------------------------------------------

if {![file exists $summary]} {
  verdict slack 0 "no report $summary"
} else {
  set text [read [open $summary]]
  set setup_ok [regexp -line {^worst slack max\s+(\S+)} $text -> setup]
  set hold_ok  [regexp -line {^worst slack min\s+(\S+)} $text -> hold]

  # Per-corner summary: the worst corner counts
  if {!$setup_ok} {
    set values [regexp -all -inline -line {^worst setup slack, \S+\s+(\S+) ns} $text]
    set values [lmap {line value} $values {set value}]
    if {[llength $values] > 0} {
      set setup [tcl::mathfunc::min {*}$values]
      set setup_ok 1
    }
  }
  if {!$hold_ok} {
    set values [regexp -all -inline -line {^worst hold slack, \S+\s+(\S+) ns} $text]
    set values [lmap {line value} $values {set value}]
    if {[llength $values] > 0} {
      set hold [tcl::mathfunc::min {*}$values]
      set hold_ok 1
    }
  }
  if {!$setup_ok || !$hold_ok} {
    verdict slack 0 "no worst slack lines in [file tail $summary]"
  } else {
    verdict slack [expr {$setup >= 0.0 && $hold >= 0.0}] "setup $setup ns, hold $hold ns"
  }
}

puts "routed check of $level: $failures failed"
if {$failures > 0} {
  exit 1
}
