# =============================================================================
# place.tcl : timed placement, repair and placed timing reports
# =============================================================================

source [file dirname [info script]]/setup.tcl

read_stage 3_2_scan_stitch
source flow/common/place_setup.tcl
source [file dirname [info script]]/rows.tcl

# The top routes up to TopMetal1.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# =============================================================================
# Placement
# =============================================================================

# The placer weights nets by timing but leaves the netlist alone: its own
# repairs strung chains of buffers along the reset and the partitions'
# long nets, where repair after placement builds trees.
set margin_blockages [block_margins]
global_placement -timing_driven -density [place_density] -skip_initial_place -keep_resize_below_overflow 0
unblock_margins $margin_blockages

set pull_report [open $report_dir/3_place_pulls.rpt w]
pull_onto_rows "after placement"

# =============================================================================
# Port buffers
# =============================================================================

# Every port that switches gets a buffer of its own beside its pin, so that
# the outside sees one known load or drive. Ports held by case analysis and
# the clocks are left out. This goes ahead of the reset branches, whose
# buffers are kept from any change and would stop the port's own.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Reset branches to the partitions and the margins
# The synchronized core reset reaches every flop of the band, the four
# partitions and the margins' local reset registers, and the reset port
# reaches the local resets' test-mode bypasses. The far sinks get buffers
# of their own beside the driver, one for the partitions' pins, which lie
# in a line over the partitions, and one for each margin, so that the
# band's tree is not strung out along the margins. The branches are kept
# from repair, which had strung up to 36 buffers on the placed estimate of
# a branch that is 4 mm of TopMetal1 and needs none.
#
# The core reset's own band loads get a branch too, so that its root drives
# only the branch buffers and stays out of repair. Left on the root, the
# band's slew tree took the partitions' buffer as one of its far loads, 20
# buffers and 2.6 ns down a chain (sign-off setup slack +0.067 ns at
# partition 0's rst_n in run make_signoff_01).
proc split_reset {net prefix x y {band_branch 0}} {
  set branches {partitions {} west {} east {} band {}}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lassign [$inst getLocation] load_x load_y
    if {[[$inst getMaster] getName] eq "iqc_channel"} {
      dict lappend branches partitions $pin
    } elseif {$load_y < $::band_bottom && $load_x < $::partition_west} {
      dict lappend branches west $pin
    } elseif {$load_y < $::band_bottom && $load_x > $::partition_east} {
      dict lappend branches east $pin
    } elseif {$band_branch} {
      dict lappend branches band $pin
    }
  }
  dict for {branch pins} $branches {
    if {[llength $pins] == 0} {
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list [um $x] [um $y]] \
      -buffer_name ${prefix}_$branch -net_name ${prefix}_$branch
    if {$branch ne "band"} {
      set_dont_touch [get_cells ${prefix}_${branch}*]
      set_dont_touch [get_nets ${prefix}_${branch}*]
    }
    puts "$prefix branch $branch: [llength $pins] sinks"
  }
  if {$band_branch} {
    set_dont_touch [get_nets [$net getName]]
  }
}

set block [ord::get_db_block]
set partition_box [[$block findInst u_channel0] getBBox]
set partition_west [$partition_box xMin]
set partition_east [$partition_box xMax]
set band_bottom [$partition_box yMax]
set reset_net [[[$block findInst u_channel0] findITerm rst_n] getNet]
set reset_driver [[$reset_net getFirstOutput] getInst]
split_reset $reset_net reset {*}[$reset_driver getLocation] 1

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

# The ports themselves reach bypasses too, through their port buffers
foreach port {rst_n axi_aresetn} {
  set bterm [$block findBTerm $port]
  set port_box [$bterm getBBox]
  set port_y [expr {[$port_box yMin] - [dbu [expr {4 * 3.78}]]}]
  set port_buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  split_reset [[$port_buffer getFirstOutput] getNet] reset_port[incr split] [$port_box xCenter] $port_y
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
