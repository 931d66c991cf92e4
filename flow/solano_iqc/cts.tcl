# =============================================================================
# cts.tcl : spare cells, clock tree, early SRAM clock and repair
# =============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/rows.tcl

read_corners
read_db $build_dir/3_place.odb
read_sdc $sdc_file
source flow/common/rc.tcl
source flow/common/place_setup.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
partition_net_layers

# Scan enable is left free in the layout, so that repairs see the shift
# paths and pad their hold. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

set db    [ord::get_db]
set block [ord::get_db_block]

# =============================================================================
# Spare cells
# =============================================================================

# About 1% of the top's final instances stand in clusters of eight: a grid over
# the band above the SRAMs and one cluster at each end of every partition
# in both margins. One tie-low cell holds every input of its cluster. The
# spare flop hangs on the core clock, so that timing sees no unclocked
# register, and is held in reset.
set spare_cells  {sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_inv_4 sg13g2_buf_4 sg13g2_sdfrbpq_1}
# The tree, repair and port buffers still add about 10% of instances, so
# the clusters are sized at 1.2% of the count before them.
set spare_share  0.012

set sram_top 0
set band_bottom 1e12
foreach inst [insts_of RM_IHPSG13_*] {
  set box [$inst getBBox]
  set sram_top    [expr {max($sram_top, [um [$box yMax]])}]
  set band_bottom [expr {min($band_bottom, [um [$box yMin]])}]
}
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

set instance_count [llength [$block getInsts]]
set cluster_count  [expr {int(ceil($spare_share * $instance_count / ([llength $spare_cells] + 1)))}]

set sites {}
foreach partition [insts_of iqc_channel] {
  set box [$partition getBBox]
  foreach y [list [expr {[um [$box yMin]] + 20}] [expr {[um [$box yMax]] - 20}]] {
    lappend sites [list [expr {$core_x0 + 2}] $y] [list [expr {$core_x1 - 22}] $y]
  }
}
set band_clusters [expr {max(2, $cluster_count - [llength $sites])}]
set band_columns  [expr {int(ceil($band_clusters / 2.0))}]
set band_step     [expr {($core_x1 - $core_x0) / $band_columns}]
foreach fraction {0.3 0.75} {
  set y [expr {$sram_top + $fraction * ($core_y1 - $sram_top)}]
  for {set column 0} {$column < $band_columns} {incr column} {
    lappend sites [list [expr {$core_x0 + ($column + 0.5) * $band_step}] $y]
  }
}

set tie_master [$db findMaster sg13g2_tielo]
set clock_net  [[$block findBTerm clk] getNet]
set spare_count 0
foreach site $sites {
  lassign $site x y
  set cluster "spare_$spare_count"
  set tie [odb::dbInst_create $block $tie_master ${cluster}_tie]
  set tie_net [odb::dbNet_create $block ${cluster}_low]
  [$tie findITerm L_LO] connect $tie_net
  set members [list $tie]
  foreach cell $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $cell] ${cluster}_[string range $cell 7 end]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} {
        $iterm connect $clock_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend members $inst
  }

  # Members go two rows high, so that a cluster fits the margins
  set offset 0.0
  set row 0
  foreach inst $members {
    set width [um [[$inst getMaster] getWidth]]
    if {$offset + $width > 22.0} {
      set offset 0.0
      incr row
    }
    $inst setLocation [dbu [expr {$x + $offset}]] [dbu [expr {$y + $row * 3.78}]]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + $width}]
    if {![string match "*sdfrbpq*" [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  incr spare_count
}
puts "spares: $spare_count clusters of [expr {[llength $spare_cells] + 1}] cells, $instance_count instances before"
global_connect
detailed_placement
check_placement -verbose

# =============================================================================
# Clock tree
# =============================================================================

# Leaf clusters hold at most 8 sinks, since the cells' fanout limit of 8
# binds the tree too. The partitions' clock pins are balanced by the
# insertion delay that their views give (max_clock_tree_path), so that
# their registers are clocked with the top's. The clock gates stay as
# placed, uncloned.
# The boundary registers lie down both margins, up to 3.5 mm of wire from
# the port. Balanced to them within 0.15 ns, the tree was 54 levels deep
# and 4.7 to 5.1 ns late everywhere, so the margins may run later than the
# band, and repair takes up the difference.
set cts_cluster_size    8
set cts_max_skew        0.60
set cts_max_slew        0.15

# The partitions' clock pins sit on their north edges, over rows of
# nothing, and the tree balanced them by their own insertion delay (about
# 2 ns) with chains of buffers in the margins: clk came out 2.5 to 5.0 ns
# late. They are taken off the tree and get a buffer of their own at the
# port after it.
set partition_clock_pins {}
foreach partition [insts_of iqc_channel] {
  set iterm [$partition findITerm clk]
  lappend partition_clock_pins $iterm
  $iterm disconnect
}

estimate_parasitics -placement
clock_tree_synthesis \
  -sink_clustering_size      $cts_cluster_size \
  -max_skew                  $cts_max_skew \
  -max_slew                  $cts_max_slew \
  -no_gate_clones
source_hook cts

# =============================================================================
# Partition clock
# =============================================================================

# A strong buffer beside the clock port drives each partition's pin over
# a TopMetal1 trunk of its own. The partitions' own trees then bring their
# registers' clock close to the top's. With one buffer for all four pins,
# the south pins' slew was 0.159 ns at the typical corner, over the clock
# pins' 0.150 ns.
set clock_port     [$block findBTerm clk]
set clock_port_net [$clock_port getNet]
set port_x [[$clock_port getBBox] xCenter]
set partition_clock_buffers {}
set partition_clock_nets {}
set channel 0
foreach iterm $partition_clock_pins {
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] partition_clock_buffer_$channel]
  $buffer setLocation [expr {$port_x + [dbu [expr {($channel - 2) * 16.0}]]}] [expr {[$core yMax] - [dbu [expr {8 * 3.78}]]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $clock_port_net
  set net [odb::dbNet_create $block partition_clock_$channel]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $iterm connect $net
  lappend partition_clock_buffers $buffer
  lappend partition_clock_nets partition_clock_$channel
  incr channel
}
global_connect
detailed_placement
set_net_routing -layers TopMetal1 [get_nets $partition_clock_nets]
set_dont_touch [get_cells partition_clock_buffer_*]
set_dont_touch [get_nets $partition_clock_nets]

# =============================================================================
# Weak tree buffers
# =============================================================================

# The tree builder left a buf_1 on a long wire to a margin's leaves (0.80 ns
# of slew once extracted), and the boundary registers below it came 0.6 ns
# after the mean, against sign-off's 0.5 ns for port registers. A tree
# buffer whose output slew at the slow corner passes 0.35 ns takes four
# times its drive, up to 16.
set weak_slew 0.35
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set strengthened {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  if {![regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$inst getMaster] getName] -> kind size]} continue
  if {$size >= 16} continue
  set output [expr {$kind eq "buf" ? "X" : "Y"}]
  if {[get_property [get_pins [$inst getName]/$output] slew_max] <= $weak_slew} continue
  lappend strengthened "[$inst getName] [[$inst getMaster] getName]"
  $inst swapMaster [$db findMaster sg13g2_${kind}_[expr {min(16, $size * 4)}]]
}
detailed_placement
puts "tree buffers strengthened: [llength $strengthened] ([join $strengthened {, }])"

# =============================================================================
# Top tree behind the partitions' own
# =============================================================================

# A partition's registers are clocked its own tree's delay after its pin
# (1.6 to 2.2 ns at the slow corner, from the view's clock tree paths),
# while the top's tree is about 1.1 ns deep. Delay cells go between the
# port and the top's tree until the top's registers' mean is within a
# tenth of a nanosecond of the partitions' registers. A delay gate
# (0.7 to 1.3 ns at the root's load) at gaps of 0.45 and 0.85 ns left the
# top 0.38 and 0.46 ns late, which the reset into the partitions and the
# reset port's bound missed by as much, so buffers take gaps under 1.4 ns.
proc partition_tree_delay {corner} {
  set stream [open [partition_view iqc_channel_$corner.lib]]
  set text [read $stream]
  close $stream
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    regexp "timing_type : $kind;\\s*cell_rise\\(\\w+\\)\\s*.\\s*values\\(\"(\[0-9.\]+)" $text -> value
    lappend delays $value
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
}

proc partition_register_arrival {corner} {
  with_output_to_variable text { report_arrival -scene $corner [get_pins u_channel0/clk] }
  regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2 + [partition_tree_delay $corner]}]
}

estimate_parasitics -placement
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
set root_delays 0
while {[set root_gap [expr {[partition_register_arrival slow] - [mean_clock_arrival clk slow]}]] > 0.1} {
  set delay_cell [expr {$root_gap > 1.4 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
  set tree_pins {}
  foreach iterm [$clock_port_net getITerms] {
    if {[$iterm getInst] ni $partition_clock_buffers} {
      lappend tree_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  insert_buffer -buffer_cell $delay_cell -load_pins $tree_pins \
    -location [list [um $port_x] [expr {[um [$core yMax]] - 12}]] \
    -buffer_name clk_delay_$root_delays -net_name clk_root_$root_delays
  incr root_delays
  estimate_parasitics -placement
  if {$root_delays > 20} {
    error "clk's tree still $root_gap ns ahead of the partitions' after $root_delays delay cells"
  }
}
puts [format "clk: %d delay cells ahead of the top's tree, %.3f ns from the partitions' registers" $root_delays $root_gap]

# =============================================================================
# Register interface clock
# =============================================================================

# axi_aclk is clk divided by 2, and paths cross both ways, but its tree of
# 111 registers came out 4 ns earlier than clk's. Delay cells go at its
# root until the two registers' means are within a tenth of a nanosecond.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
set aclk_port_net [[$block findBTerm axi_aclk] getNet]
lassign [[[$block findBTerm axi_aclk] getBBox] ll] aclk_x aclk_y
set aclk_delays 0
while {[set aclk_gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_aclk slow]}]] > 0.1} {
  set delay_cell [expr {$aclk_gap > 0.4 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
  insert_buffer -buffer_cell $delay_cell -net [get_nets [$aclk_port_net getName]] \
    -location [list [um $aclk_x] [expr {[um [$core yMax]] - 10}]] \
    -buffer_name aclk_delay_$aclk_delays -net_name aclk_root_$aclk_delays
  set aclk_port_net [[$block findBTerm axi_aclk] getNet]
  incr aclk_delays
  estimate_parasitics -placement
  if {$aclk_delays > 40} {
    error "axi_aclk still $aclk_gap ns ahead of clk after $aclk_delays delay cells"
  }
}
puts [format "axi_aclk: %d delay cells at the root, %.3f ns from clk" $aclk_delays $aclk_gap]

# =============================================================================
# Early SRAM clock
# =============================================================================

# The read path out of each SRAM needs its clock early. Each A_CLK is moved
# up the tree, net by net on the clock's own polarity, until it arrives at
# least sram_clock_lead ahead of the registers' mean at the slow corner.
# The leaf buffers left without loads are removed. A tree level is worth
# 0.2 to 0.3 ns, so a pin that comes out more than sram_clock_most ahead
# gets buffers of its own until it is back in the window. From here to the
# extracted wires the leads moved by -0.01 to +0.15 ns, so they are set
# near the lower third of the 0.3 to 0.5 ns window. At 0.27 ns, coefficient
# macro 1 came out 0.252 ns ahead.
set sram_clock_lead 0.32
set sram_clock_most 0.38
set sram_clock_aim  0.35

# The leads are taken on global routes: on placed wires they came out
# 0.15 to 0.2 ns larger than on the routes.
proc route_estimate {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
routing_adjustments
global_route -allow_congestion
global_route -start_incremental
estimate_parasitics -global_routing
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
set register_arrival [mean_clock_arrival clk slow]

proc rise_arrival {pin_name} {
  with_output_to_variable text { report_arrival -scene slow [get_pins $pin_name] }
  if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

set sram_report {}
foreach pin [get_pins -hierarchical */A_CLK] {
  set pin_name [get_full_name $pin]

  # A buffer at the pin is what moves up the tree. Hung straight on an
  # upper net, A_CLK saw 0.298 ns of slew at the typical corner.
  set macro_pin [$block findITerm $pin_name]
  set pin_box [$macro_pin getBBox]
  set name [string map {. _ [ _ ] _ \\ {} / _} $pin_name]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pin_name] \
    -location [list [um [$pin_box xCenter]] [expr {[um [$pin_box yMax]] + 12}]] \
    -buffer_name ${name}_driver -net_name ${name}_driven
  set pin_driver [[[$macro_pin getNet] getFirstOutput] getInst]
  set clock_pin [$pin_driver findITerm A]
  set leaf_net [$clock_pin getNet]
  route_estimate
  set leaf_arrival [rise_arrival $pin_name]

  set candidates {}
  set net $leaf_net
  while {[set driver [net_driver $net]] ne ""} {
    set net [driver_input_net [$driver getInst]]
    if {$net eq "" || [set upper [net_driver $net]] eq ""} break
    if {[rise_arrival "[[$upper getInst] getName]/[[$upper getMTerm] getName]"] ne ""} {
      lappend candidates $net
    }
  }

  set chosen ""
  if {$register_arrival - $leaf_arrival >= $sram_clock_lead} {
    set chosen $leaf_net
  }
  foreach net $candidates {
    if {$chosen ne ""} break
    $clock_pin disconnect
    $clock_pin connect $net
    route_estimate
    if {$register_arrival - [rise_arrival $pin_name] >= $sram_clock_lead} {
      set chosen $net
    }
  }
  if {$chosen eq ""} {
    error "no net on the tree $sram_clock_lead ns ahead of $pin_name"
  }

  set net $leaf_net
  while {$net ne $chosen && [llength [$net getITerms]] == 1 && [set driver [net_driver $net]] ne ""} {
    set inst [$driver getInst]
    set input_net [driver_input_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input_net eq ""} break
    set net $input_net
  }

  set lead [expr {$register_arrival - [rise_arrival $pin_name]}]
  set delays 0
  while {$lead > $sram_clock_most} {
    set delay_cell [expr {$lead - $sram_clock_aim > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_1"}]
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$pin_driver getName]/A] \
      -location [list [um [$pin_box xCenter]] [expr {[um [$pin_box yMax]] + 16}]] \
      -buffer_name ${name}_delay_$delays -net_name ${name}_delay_$delays
    incr delays
    route_estimate
    set lead [expr {$register_arrival - [rise_arrival $pin_name]}]
    if {$delays > 8} {
      error "$pin_name still $lead ns ahead after $delays delay cells"
    }
  }
  lappend sram_report [list $pin_name [$chosen getName] $leaf_arrival]
}

route_estimate
set stream [open $report_dir/4_cts_sram_clock.rpt w]
puts $stream [format "%-48s %-28s %8s %8s %8s" "SRAM clock pin" "net" "leaf" "arrival" "lead"]
foreach entry $sram_report {
  lassign $entry pin_name net_name leaf_arrival
  set arrival [rise_arrival $pin_name]
  puts $stream [format "%-48s %-28s %8.3f %8.3f %8.3f" $pin_name $net_name $leaf_arrival $arrival \
    [expr {$register_arrival - $arrival}]]
}
close $stream

# =============================================================================
# Port registers near the mean
# =============================================================================

# Sign-off holds every register on a port path within 0.5 ns of the
# registers' mean clock arrival. The tree builder spent skew on the band's
# paths and left the boundary registers' branches 0.77 ns ahead of the
# mean, so the boundary registers more than port_register_early ahead get
# buffers of their own, leaf net by leaf net, up to port_register_aim.
set port_register_early 0.25
set port_register_aim   0.10
set port_register_step  0.14

# A leaf net's registers are split into groups 100 um square, each with its
# own buffers. One group that held a synchronizer stage 300 um from the
# rest gave 0.186 ns of clock slew at the typical corner (limit 0.150 ns).
set port_register_span  100.0

# The boundary registers take every sample and reset port path of clk
proc port_register_clock_pins {} {
  set clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_boundary.* [$inst getName]] && [is_flop $inst]} {
      dict set clock_pins "[$inst getName]/CLK" [$inst findITerm CLK]
    }
  }
  return $clock_pins
}

set port_pins [port_register_clock_pins]
set port_buffers 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set register_arrival [mean_clock_arrival clk slow]
  set groups [dict create]
  dict for {pin_name iterm} $port_pins {
    set arrival [rise_arrival $pin_name]
    if {$arrival eq "" || $register_arrival - $arrival <= $port_register_early} continue
    set box [[$iterm getInst] getBBox]
    set cell_x [expr {int(floor([um [$box xCenter]] / $port_register_span))}]
    set cell_y [expr {int(floor([um [$box yCenter]] / $port_register_span))}]
    dict lappend groups "[[$iterm getNet] getName] $cell_x $cell_y" [list $pin_name $iterm $arrival]
  }
  puts [format "port registers, pass %d: %d leaf nets more than %.2f ns ahead of the mean %.3f ns" \
    $pass [dict size $groups] $port_register_early $register_arrival]
  if {[dict size $groups] == 0} break
  dict for {net_name members} $groups {
    set sum 0.0
    set x 0
    set y 0
    foreach member $members {
      lassign $member pin_name iterm arrival
      set sum [expr {$sum + $arrival}]
      set box [[$iterm getInst] getBBox]
      incr x [$box xCenter]
      incr y [$box yCenter]
    }
    set count [llength $members]
    set gap [expr {$register_arrival - $sum / $count - $port_register_aim}]
    set stages [expr {max(1, int(round($gap / $port_register_step)))}]
    set load_pins [lmap member $members {get_pins [lindex $member 0]}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $load_pins \
        -location [list [um [expr {$x / $count}]] [um [expr {$y / $count}]]] \
        -buffer_name port_clock_delay_$port_buffers -net_name port_clock_$port_buffers
      incr port_buffers
    }
  }
  detailed_placement
  route_estimate
}
set register_arrival [mean_clock_arrival clk slow]
set worst_early 0.0
dict for {pin_name iterm} $port_pins {
  set arrival [rise_arrival $pin_name]
  if {$arrival ne ""} {
    set worst_early [expr {max($worst_early, $register_arrival - $arrival)}]
  }
}
puts [format "port registers: %d, %d delay buffers, earliest %.3f ns ahead of the mean %.3f ns" \
  [dict size $port_pins] $port_buffers $worst_early $register_arrival]
global_route -end_incremental

# =============================================================================
# Constraints behind the tree
# =============================================================================

# Port budgets now count from the registers' mean clock arrival
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# =============================================================================
# Repair
# =============================================================================

# Hold into the SRAMs needs a tenth of a nanosecond in hand at layout to
# stay met once the wires are extracted.
set setup_margin 0.05
set hold_margin  0.10

# Design and setup repair on placed wires
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
pull_onto_rows "after setup repair behind the tree"
detailed_placement

# Hold is repaired on a first global route. Placed wires take the
# partitions' clock trunk at the lower layers' values, so that the south
# partitions' clock came 0.6 ns late and hold repair put 2,700 buffers on
# crossings that met once the trunk was on TopMetal1. The fast corner
# binds hold.
routing_adjustments
global_route -allow_congestion
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
source_hook cts_repair

pull_onto_rows "after hold repair behind the tree"
detailed_placement
optimize_mirroring
check_placement -verbose

write_stage 4_cts

# =============================================================================
# Reports
# =============================================================================

global_route -allow_congestion
estimate_parasitics -global_routing
source [file dirname [info script]]/stage_timing.tcl
report_stage_timing 4_cts
