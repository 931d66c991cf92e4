# =============================================================================
# sram_clock_trim.tcl : SRAM clock leads set on the routed layout
# =============================================================================

# The clock tree step gives each SRAM clock pin its lead on estimated wires,
# and from there to the extracted layout the leads moved by -0.01 to +0.30
# ns (0.576 ns on one outline, against the 0.3 to 0.5 ns window). Here each
# lead is measured on the extracted wires at the slow corner. A pin outside
# sram_trim_band is hung on the tap net and buffer that bring it nearest
# sram_trim_aim: every choice is timed on global routes, and its change
# against the pin as it stands is added to the extracted lead. On placement
# estimates a pin moved up the tree came out 0.18 ns off its prediction,
# and on global routes still 0.13 ns, while a buffer added at the pin came
# within 0.01 ns. A pin that leads too far therefore gets a buffer at its
# place on the tree, and only a pin that lags moves up the tree, through a
# buffer at the pin, since hung straight on a net up the tree it would take
# that net's long wire.
set sram_trim_aim    0.40
set sram_trim_band   {0.35 0.45}
set sram_trim_cells  {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1}
set sram_trim_levels 3
set sram_trim_fanout 8

# Global routes of the changed nets, inside the edit session
proc sram_estimate {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

proc sram_rise_arrival {pin_name} {
  with_output_to_variable text { report_arrival -scene slow -digits 4 [get_pins $pin_name] }
  if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc sram_clock_pins {} {
  set names {}
  foreach pin [get_pins -quiet -hierarchical */A_CLK] {
    lappend names [get_full_name $pin]
  }
  return [lsort $names]
}

# Lead of every SRAM clock pin on the registers' mean arrival
proc sram_leads {} {
  set mean [mean_clock_arrival clk slow]
  set leads [dict create]
  foreach pin_name [sram_clock_pins] {
    set arrival [sram_rise_arrival $pin_name]
    if {$arrival eq ""} {
      error "no rising clk arrival at $pin_name"
    }
    dict set leads $pin_name [expr {$mean - $arrival}]
  }
  return $leads
}

proc sram_leads_outside {leads} {
  lassign $::sram_trim_band low high
  set outside {}
  dict for {pin_name lead} $leads {
    if {$lead < $low || $lead > $high} {
      lappend outside $pin_name
    }
  }
  return $outside
}

proc sram_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets from the pin up the tree, through buffers only, on the clock's own
# polarity
proc sram_tap_nets {iterm} {
  set net [$iterm getNet]
  set nets [list $net]
  while {[llength $nets] <= $::sram_trim_levels} {
    set driver [sram_net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} break
    set input [$inst findITerm A]
    if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"} break
    set upper [sram_net_driver $net]
    if {$upper eq "" || [sram_rise_arrival "[[$upper getInst] getName]/[[$upper getMTerm] getName]"] eq ""} break
    lappend nets $net
  }
  return $nets
}

# A point just outside the macro, beside its clock pin
proc sram_buffer_location {iterm} {
  set pin_box [$iterm getBBox]
  set macro_box [[$iterm getInst] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set step [expr {12 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {$y - [$macro_box yMin] < [$macro_box yMax] - $y} {
    set y [expr {[$macro_box yMin] - $step}]
  } else {
    set y [expr {[$macro_box yMax] + $step}]
  }
  return [list $x $y]
}

# The pin on tap net, directly or through a new buffer; returns the buffer
proc sram_hang {iterm tap cell name} {
  $iterm disconnect
  if {$cell eq "none"} {
    $iterm connect $tap
    return ""
  }
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $buffer setLocation {*}[sram_buffer_location $iterm]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tap
  [$buffer findITerm X] connect $net
  $iterm connect $net
  return $buffer
}

proc sram_unhang {iterm buffer net} {
  $iterm disconnect
  if {$buffer ne ""} {
    set buffer_net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
  }
  $iterm connect $net
}

# Buffers left driving nothing, from the pin's old net upwards
proc sram_remove_dangling {net} {
  while {[llength [$net getITerms]] == 1 && [set driver [sram_net_driver $net]] ne ""} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input_net eq "NULL"} break
    set net $input_net
  }
}

# One round over the pins outside the band. Runs inside an edit session
# (eco_begin), leaves estimated wires loaded, and returns the report lines.
proc sram_trim {leads round} {
  set block [ord::get_db_block]
  set lines {}
  foreach pin_name [sram_leads_outside $leads] {
    set iterm [$block findITerm $pin_name]
    set old_net [$iterm getNet]
    set lead [dict get $leads $pin_name]
    sram_estimate
    set base [sram_rise_arrival $pin_name]

    set best ""
    set best_error 1e9
    set probe 0
    set level 0
    set taps [sram_tap_nets $iterm]
    if {$lead > [lindex $::sram_trim_band 1]} {
      set taps [lrange $taps 0 0]
    } else {
      set taps [lrange $taps 1 end]
      incr level
    }
    foreach tap $taps {
      set loads [expr {[llength [$tap getITerms]] - 1}]
      foreach cell $::sram_trim_cells {
        if {$tap ne $old_net && $loads + 1 > $::sram_trim_fanout} continue
        set buffer [sram_hang $iterm $tap $cell sram_trim_probe_$probe]
        incr probe
        sram_estimate
        set arrival [sram_rise_arrival $pin_name]
        sram_unhang $iterm $buffer $old_net
        if {$arrival eq ""} continue
        set predicted [expr {$lead - ($arrival - $base)}]
        set error [expr {abs($predicted - $::sram_trim_aim)}]
        if {$error < $best_error} {
          set best_error $error
          set best [list $tap $cell $level $predicted]
        }
      }
      incr level
    }
    if {$best eq ""} {
      error "no tap or buffer for $pin_name"
    }

    lassign $best tap cell level predicted
    set name [string map {. _ [ _ ] _ / _ \\ {}} $pin_name]_trim_$round
    sram_hang $iterm $tap $cell $name
    if {$old_net ne $tap} {
      sram_remove_dangling $old_net
    }
    lappend lines [format "%-48s %8.3f  %-24s %2d  %8.3f" $pin_name $lead $cell $level $predicted]
  }
  return $lines
}

proc sram_trim_report {report_file rounds before after} {
  set stream [open $report_file w]
  puts $stream [format "SRAM clock leads at the slow corner, band %.2f to %.2f ns, aim %.2f ns" \
    {*}$::sram_trim_band $::sram_trim_aim]
  puts $stream ""
  puts $stream [format "%-48s %8s %8s" "SRAM clock pin" before after]
  dict for {pin_name lead} $before {
    puts $stream [format "%-48s %8.3f %8.3f" $pin_name $lead [dict get $after $pin_name]]
  }
  foreach round $rounds {
    lassign $round number lines
    puts $stream ""
    puts $stream "round $number: pin, lead, buffer, tap levels up, predicted lead"
    foreach line $lines {
      puts $stream $line
    }
  }
  close $stream
  puts [exec cat $report_file]
}
