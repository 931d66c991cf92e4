# =============================================================================
# scan_stitch.tcl : top scan chains stitched by location
# =============================================================================

source [file dirname [info script]]/setup.tcl

read_stage 3_1_global_place

set db    [ord::get_db]
set block [ord::get_db_block]

set first_chain 32
set chain_count 6
set chain_limit [setting SCAN_CHAIN_LIMIT 1000]

# =============================================================================
# Flops by clock domain
# =============================================================================

# Follows the clock net back through buffers, inverters and clock gates to
# its port.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 32 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set next NULL
    foreach name {CLK A} {
      set iterm [$source findITerm $name]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# Follows a net back through buffers and inverters to a port.
proc source_port {net} {
  for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set signals [lmap iterm [[$driver getInst] getITerms] {
      expr {[$iterm getSigType] eq "SIGNAL" ? $iterm : [continue]}
    }]
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [llength $signals] != 2} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set domains {}
set first_stages {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_port $inst]
  if {$clock eq ""} {
    error "no clock port found for [$inst getName]"
  }
  dict lappend domains $clock $inst
  if {[source_port [[$inst findITerm D] getNet]] in {rst_n axi_aresetn}} {
    lappend first_stages $inst
  }
}

# =============================================================================
# Chains a domain
# =============================================================================

set flop_total 0
dict for {clock flops} $domains {
  incr flop_total [llength $flops]
}
set chains_left $chain_count
set domain_chains {}
set ordered_domains [lsort -command {apply {{a b} {
  expr {[llength [dict get $::domains $a]] - [llength [dict get $::domains $b]]}
}}} [dict keys $domains]]
foreach clock $ordered_domains {
  set count [llength [dict get $domains $clock]]
  set domains_left [expr {[llength $ordered_domains] - [dict size $domain_chains]}]
  if {$domains_left == 1} {
    set chains $chains_left
  } else {
    set chains [expr {max(1, min($chains_left - $domains_left + 1, round(double($chain_count) * $count / $flop_total)))}]
  }
  if {$count > $chains * $chain_limit} {
    error "$count flops on $clock do not fit in $chains chains of $chain_limit"
  }
  dict set domain_chains $clock $chains
  incr chains_left -$chains
}

# =============================================================================
# Order by location
# =============================================================================

# Flops are ordered along a Hilbert curve over the die, so that a run of
# the order is a compact patch of the layout. The curve is turned to run
# from the north-west corner to the north-east one, where the scan pins are.
proc hilbert_index {x y} {
  set side [expr {1 << 16}]
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set die [$block getDieArea]
proc curve_order {flops} {
  set scale [expr {65535.0 / max([$::die dx], [$::die dy])}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set flipped [expr {[$::die yMax] - $y}]
    lappend keyed [list [hilbert_index [expr {int($x * $scale)}] [expr {int($flipped * $scale)}]] $inst]
  }
  return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}

# A synchronizer's first stage is followed at once by its second, so no
# chain ends on it.
proc keep_stages_together {order} {
  foreach first $::first_stages {
    set position [lsearch -exact $order $first]
    if {$position < 0} {
      continue
    }
    set second ""
    foreach iterm [[[$first findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] in $order} {
        set second [$iterm getInst]
      }
    }
    if {$second eq ""} {
      error "no second stage found after [$first getName]"
    }
    set order [lreplace $order [lsearch -exact $order $second] [lsearch -exact $order $second]]
    set position [lsearch -exact $order $first]
    set order [linsert $order [expr {$position + 1}] $second]
  }
  return $order
}

# =============================================================================
# Stitch
# =============================================================================

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan_q]
    $iterm connect $net
  }
  return $net
}

# The RTL ties the top's scan outputs low: the tie and its net go once the
# port is taken over.
proc drive_port {name net} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
    return
  }
  set loads 0
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$old getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old
  }
}

set report [open $report_dir/3_2_scan_chains.rpt w]
puts $report [format "%-6s %-10s %6s %12s  %-s" chain clock flops "length um" "first / last"]
set chain $first_chain
dict for {clock chains} $domain_chains {
  set order [keep_stages_together [curve_order [dict get $domains $clock]]]
  set size [expr {int(ceil(double([llength $order]) / $chains))}]
  set start 0
  for {set part 0} {$part < $chains} {incr part} {
    set end [expr {min([llength $order], $start + $size) - 1}]
    if {[lindex $order $end] in $first_stages} {
      incr end
    }
    set flops [lrange $order $start $end]
    set start [expr {$end + 1}]

    # Chains run from the scan input pin to the scan output pin: the patch
    # is entered at the end that makes both wires shorter.
    lassign [[[$block findBTerm scan_in\[$chain\]] getBBox] ll] in_x in_y
    lassign [[[$block findBTerm scan_out\[$chain\]] getBBox] ll] out_x out_y
    lassign [[lindex $flops 0] getLocation] head_x head_y
    lassign [[lindex $flops end] getLocation] tail_x tail_y
    set forward [expr {abs($head_x - $in_x) + abs($head_y - $in_y) + abs($tail_x - $out_x) + abs($tail_y - $out_y)}]
    set backward [expr {abs($tail_x - $in_x) + abs($tail_y - $in_y) + abs($head_x - $out_x) + abs($head_y - $out_y)}]
    # A chain that starts on a synchronizer's first stage keeps its
    # direction, since reversed it would drive the scan output from that
    # stage.
    if {$backward < $forward && [lindex $flops 0] ni $first_stages} {
      set flops [lreverse $flops]
    }
    if {[lindex $flops end] in $first_stages} {
      error "chain $chain would end on a synchronizer's first stage"
    }

    set previous [port_net scan_in\[$chain\]]
    set length 0.0
    set last_location {}
    foreach inst $flops {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
      set location [$inst getLocation]
      if {$last_location ne ""} {
        set length [expr {$length + [um [expr {abs([lindex $location 0] - [lindex $last_location 0]) + abs([lindex $location 1] - [lindex $last_location 1])}]]}]
      }
      set last_location $location
    }
    drive_port scan_out\[$chain\] $previous
    puts $report [format "%-6d %-10s %6d %12.0f  %s / %s" $chain $clock [llength $flops] $length \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr chain
  }
}
puts $report "synchronizer first stages, each followed by its second: [llength $first_stages]"
close $report
puts [exec cat $report_dir/3_2_scan_chains.rpt]

if {$chain != $first_chain + $chain_count} {
  error "stitched [expr {$chain - $first_chain}] chains, expected $chain_count"
}

write_stage 3_2_scan_stitch
