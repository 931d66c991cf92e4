# =============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# =============================================================================

source flow/iqc_channel/settings.tcl
set read_physical 0
source flow/common/libraries.tcl

read_db $build_dir/4_place.odb
source flow/common/rc.tcl
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Scan flops by location
# -----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend flops [list $inst $x $y]
  }
}
set flop_count  [llength $flops]
set chain_limit [expr {($flop_count + $scan_chains - 1) / $scan_chains}]
if {$chain_limit > $scan_max_length} {
  error "$flop_count scan flops need chains of $chain_limit, over $scan_max_length"
}

# Chains take horizontal bands of equal count, north band first. Each runs
# from the west end to the east end, so that it starts near scan_in and ends
# near scan_out, and snakes up and down columns on the way.
set flops [lsort -real -decreasing -index 2 $flops]

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set chain_report {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $chain_limit}] [expr {($chain + 1) * $chain_limit - 1}]]
  set ordered {}
  foreach entry $band {
    lassign $entry inst x y
    set column [expr {int(floor($x / $scan_column_width))}]
    set rank   [expr {$column % 2 ? -$y : $y}]
    lappend ordered [list $inst $column $rank]
  }
  set ordered [lsort -integer -index 1 [lsort -real -index 2 $ordered]]

  # The chain ends on the flop near the east end whose output has the
  # fewest loads and no buffer, so that scan_out hangs on a quiet net that
  # a chain trace can follow without turning into functional logic.
  set tail_index -1
  set tail_loads 0
  set first [expr {max(0, [llength $ordered] - 40)}]
  for {set index $first} {$index < [llength $ordered]} {incr index} {
    set q_net [[[lindex $ordered $index 0] findITerm Q] getNet]
    set loads [llength [$q_net getITerms]]
    foreach iterm [$q_net getITerms] {
      if {[string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]} {
        incr loads 1000
      }
    }
    if {$tail_index < 0 || $loads < $tail_loads} {
      set tail_index $index
      set tail_loads $loads
    }
  }
  set tail [lindex $ordered $tail_index]
  set ordered [linsert [lreplace $ordered $tail_index $tail_index] end $tail]

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach entry $ordered {
    set inst [lindex $entry 0]
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The chain's last output takes over the port from the RTL's tie-off
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads [lmap iterm [$tied getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads] == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  lappend chain_report [format "%-6d %6d  %s .. %s" $chain [llength $ordered] \
    [[lindex $ordered 0 0] getName] [[lindex $ordered end 0] getName]]
}

set report [open $report_dir/scan_chains.rpt w]
puts $report "chain  flops  first .. last"
puts $report [join $chain_report \n]
close $report
puts "scan stitch: $flop_count flops in $scan_chains chains of at most $chain_limit"

# -----------------------------------------------------------------------------
# Checkpoint
# -----------------------------------------------------------------------------

write_db  $build_dir/5_scan_stitch.odb
write_def $build_dir/5_scan_stitch.def
