# =============================================================================
# scan_insert.tcl : a spare flop stitched into its nearest chain
# =============================================================================

# Scan input port of the chain that a flop lies on, traced back through
# the scan inputs, buffers and lockup latches
proc chain_of {inst} {
  for {set step 0} {$step < 5000} {incr step} {
    set pin [$inst findITerm SCD]
    if {$pin eq "NULL"} {
      set pin [$inst findITerm D]
    }
    if {$pin eq "NULL"} {
      set pin [$inst findITerm A]
    }
    set net [$pin getNet]
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        return $chain
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "chain of [$inst getName]: no driver on [$net getName]"
    }
    set inst $driver
  }
  error "chain of [$inst getName]: no scan input within 5000 steps"
}

# The new flop goes between the nearest core register F and the flop N
# that F's output shifts into: F.Q to the new SCD, the new Q to N.SCD.
# It takes the scan enable net nearest to it that has room for a load.
set ::chain_growth [dict create]
proc scan_insert {flop} {
  lassign [centre $flop] x y
  set best NULL
  set best_distance 1e18
  foreach inst [$::block getInsts] {
    if {![string match {u_core_regs.*} [$inst getName]]} continue
    if {[$inst findITerm SCD] eq "NULL"} continue
    set next NULL
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm getInst] ne $inst} {
        set next $iterm
      }
    }
    if {$next eq "NULL"} continue
    lassign [centre $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
      set best_next $next
    }
  }
  if {$best eq "NULL"} {
    error "no scan register near [$flop getName]"
  }

  set chain [chain_of $best]
  set shifted [[$best findITerm Q] getNet]
  set enable [net_with_room $flop {u_core_regs.*} SCE]
  set output [[$flop findITerm Q] getNet]
  [$flop findITerm SCD] connect $shifted
  [$flop findITerm SCE] connect $enable
  touch $shifted
  touch $enable
  touch [$best_next getNet]
  $best_next disconnect
  $best_next connect $output
  touch $output
  dict incr ::chain_growth $chain
  puts $::plan [format "%-14s %-8s %-26s %8.1f  after %s, before %s, chain %d" scan_in SCD [$flop getName] \
    [expr {$best_distance / 1000.0}] [$best getName] [[$best_next getInst] getName] $chain]
}

# Chain report of the patched top: the base's rows with the new lengths
proc write_chain_report {base_report report} {
  set input [open $base_report]
  set output [open $report w]
  foreach line [split [string trimright [read $input] \n] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] >= 3 && [string is integer -strict [lindex $fields 0]] \
        && [dict exists $::chain_growth [lindex $fields 0]]} {
      set count [expr {[lindex $fields 2] + [dict get $::chain_growth [lindex $fields 0]]}]
      regsub {^(\S+\s+\S+\s+)\d+} $line [format "\\1%*d" [string length [lindex $fields 2]] $count] line
    }
    puts $output $line
  }
  close $input
  close $output
}
