# =============================================================================
# floorplan.tcl : top outline, partitions, north band and pins
# =============================================================================

source [file dirname [info script]]/setup.tcl

read_libraries 1
read_verilog $netlist
link_design solano_iqc
read_sdc $sdc_file

set db    [ord::get_db]
set block [ord::get_db_block]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# =============================================================================
# Outline
# =============================================================================

set site_width         0.48
set row_height         3.78
set core_inset_x       [expr {2 * $site_width}]
set core_inset_y       $row_height
set west_margin        56.0
set east_margin        62.0
set margin_row_width   25.0
set south_margin       30.0
set channel_space      40.0
set partition_halo     4.0
set sram_halo          20.0
set sram_pin_halo      10.0
set target_utilization 0.64

# Repair buffers, the scan_en tree, the clock tree and hold buffers come on
# top of the netlist's cells: 5.2% from the scan netlist to the routed
# layout in run solano_iqc_route_04b (443,349 to 466,301 um2).
set repair_allowance   1.06

set partitions [insts_of iqc_channel]
set partition_master [$db findMaster iqc_channel]
set partition_width  [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]

# Each side margin holds rows along the die edge, for the boundary
# registers and the buses' repeaters, and a lane without rows beside the
# partitions, where the partition buses run down on Metal2 to Metal5. The
# east lane is wider: the east strip carries more pins than the west end.
set partition_x     [snap_up $west_margin $site_width]
set die_width       [snap_up [expr {$partition_x + $partition_width + $east_margin}] $site_width]
set row_west_end    [snap_up [expr {$core_inset_x + $margin_row_width}] $site_width]
set row_east_start  [expr {$die_width - $row_west_end}]
# The channels between partitions may be at most 40 um wide, so the pitch
# is taken down to the row grid: 37.80 um for a partition of 160 rows.
set partition_pitch [snap_down [expr {$partition_height + $channel_space}] $row_height]
set partition_south [snap_up $south_margin $row_height]
set band_y [snap_up [expr {$partition_south + 3 * $partition_pitch + $partition_height + $channel_space}] $row_height]

# Cell area as placed, flops counted as their scan twins
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set sram_keepout 0.0
set srams_placed [concat [insts_of RM_IHPSG13_1P_256x32*] [insts_of RM_IHPSG13_1P_64x64*]]
foreach inst $srams_placed {
  set master [$inst getMaster]
  set width  [expr {[um [$master getWidth]] + 2 * $sram_halo}]
  set height [expr {[um [$master getHeight]] + $sram_pin_halo}]
  set sram_keepout [expr {$sram_keepout + $width * $height}]
}

# Rows for every cell at the target, with the allowance, less the side
# margins' rows, which run from the core's south edge up to the band. A band
# sized for all cells alone left the top at 53%.
set rows_needed  [expr {$cell_area * $repair_allowance / $target_utilization}]
set margin_width [expr {$row_west_end - $core_inset_x}]
set margin_rows  [expr {2 * $margin_width * ($band_y - $core_inset_y)}]
set band_rows    [expr {$rows_needed - $margin_rows}]
set band_depth   [expr {($band_rows + $sram_keepout) / $die_width}]
set band_depth   [snap_up [expr {max($band_depth, 250.0)}] $row_height]
set die_height  [expr {$band_y + $band_depth}]

# The core stays one row inside the die, so that the rails and their vias
# do too.
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset_x $core_inset_y [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]]
source flow/common/tracks.tcl

# The top routes up to TopMetal1, over the partitions between their straps.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# =============================================================================
# Partitions, north to south
# =============================================================================

set channel 0
foreach inst $partitions {
  set y [expr {$partition_south + (3 - $channel) * $partition_pitch}]
  place_macro -macro_name [$inst getName] -location [list $partition_x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  dict set partition_y $channel $y
  incr channel
}

# North-edge pins of the partition in windows, split wherever they are more
# than 200 um apart. Windows of eight pins or more carry buses.
proc north_bus_windows {master} {
  set height [$master getHeight]
  set xs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box yMax] >= $height - 1000} {
      lappend xs [um [$box xMin]] [um [$box xMax]]
    }
  }
  set xs [lsort -real $xs]
  set windows {}
  set low  [lindex $xs 0]
  set high $low
  set count 0
  foreach x $xs {
    if {$x - $high > 200.0} {
      lappend windows [list $low $high [expr {$count / 2}]]
      set low $x
      set count 0
    }
    set high $x
    incr count
  }
  lappend windows [list $low $high [expr {$count / 2}]]
  return [lmap window $windows {expr {[lindex $window 2] >= 8 ? $window : [continue]}}]
}

proc pin_span_y {master pattern} {
  set low  1e12
  set high -1e12
  foreach mterm [$master getMTerms] {
    if {[string match $pattern [$mterm getName]]} {
      set box [$mterm getBBox]
      set low  [expr {min($low, [$box yMin])}]
      set high [expr {max($high, [$box yMax])}]
    }
  }
  return [list [um $low] [um $high]]
}

# =============================================================================
# North band: SRAMs along its south edge, pins facing north
# =============================================================================

# The SRAMs keep clear of the stretches above the partition's north bus
# pins, where the configuration, coefficient, snapshot and scan buses come
# down to the channel.
set pin_clearance 60.0
set bus_windows [north_bus_windows $partition_master]
set west_pins [lindex $bus_windows 0]
set east_pins [lindex $bus_windows end]
set sram_west [snap_up [expr {$partition_x + [lindex $west_pins 1] + $pin_clearance}] $site_width]
set sram_east [expr {$partition_x + [lindex $east_pins 0] - $pin_clearance}]

set coef_srams    [insts_of RM_IHPSG13_1P_256x32*]
set working_store [insts_of RM_IHPSG13_1P_64x64*]
set sram_gap      [expr {2 * $sram_halo}]

set x $sram_west
foreach inst $coef_srams {
  place_macro -macro_name [$inst getName] -location [list $x $band_y] -orientation MX -exact
  set x [snap_up [expr {$x + [um [[$inst getMaster] getWidth]] + $sram_gap}] $site_width]
}
set coef_east $x
foreach inst $working_store {
  set width [um [[$inst getMaster] getWidth]]
  set x [expr {floor(($sram_east - $width) / $site_width) * $site_width}]
  if {$x < $coef_east} {
    error "working store overlaps the coefficient store ($x < $coef_east)"
  }
  place_macro -macro_name [$inst getName] -location [list $x $band_y] -orientation MX -exact
}
foreach inst [concat $coef_srams $working_store] {
  $inst setPlacementStatus FIRM
}

# =============================================================================
# Rows
# =============================================================================

# Rows are cut out of the channels, the south margin under the partitions,
# the partitions and the SRAMs with their halos.
proc cut_rows_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set x0 [dbu $x0]
  set y0 [dbu $y0]
  set x1 [dbu $x1]
  set y1 [dbu $y1]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site    [$row getSite]
    set step    [$row getSpacing]
    set name    [$row getName]
    set orient  [$row getOrient]
    set origin  [$row getOrigin]
    set row_x   [lindex $origin 0]
    set row_y   [lindex $origin 1]
    set row_end [expr {$row_x + [$row getSiteCount] * $step}]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $row_x) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $west_sites $step
    }
    set east_x [expr {$row_x + (($x1 - $row_x + $step - 1) / $step) * $step}]
    set east_sites [expr {($row_end - $east_x) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $step
    }
  }
}

dict for {channel y} $partition_y {
  set south [expr {$channel == 3 ? 0.0 : $y - $channel_space}]
  cut_rows_in [expr {$partition_x - $partition_halo}] $south \
    [expr {$partition_x + $partition_width + $partition_halo}] [expr {$y + $partition_height + $channel_space}]
}
cut_rows_in $row_west_end 0.0 [expr {$partition_x - $partition_halo}] $band_y
cut_rows_in [expr {$partition_x + $partition_width + $partition_halo}] 0.0 $row_east_start $band_y
foreach inst [concat $coef_srams $working_store] {
  set box [$inst getBBox]
  cut_rows_in [expr {[um [$box xMin]] - $sram_halo}] [um [$box yMin]] \
    [expr {[um [$box xMax]] + $sram_halo}] [expr {[um [$box yMax]] + $sram_pin_halo}]
}

# =============================================================================
# Pins
# =============================================================================

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Samples level with the partition's own sample pins
set in_span  [pin_span_y $partition_master in_*]
set out_span [pin_span_y $partition_master out_*]
dict for {channel y} $partition_y {
  set low  [expr {$y + [lindex $in_span 0] - 20}]
  set high [expr {$y + [lindex $in_span 1] + 20}]
  set_io_pin_constraint -pin_names [ports_matching rx${channel}_*] -region left:$low-$high
  set low  [expr {$y + [lindex $out_span 0] - 20}]
  set high [expr {$y + [lindex $out_span 1] + 20}]
  set_io_pin_constraint -pin_names [ports_matching bb${channel}_*] -region right:$low-$high
}

# Scan chains start above the partitions' west pins and end above the east ones
set scan_west [expr {$partition_x + [lindex $west_pins 1]}]
set scan_east [expr {$partition_x + [lindex $east_pins 0]}]
set_io_pin_constraint -pin_names [ports_matching {scan_in*}] -region top:0-$scan_west
set_io_pin_constraint -pin_names [ports_matching {scan_out*}] -region top:$scan_east-$die_width

# Register interface, clocks, resets and test controls in the middle
set middle_west [expr {$die_width / 2 - 450}]
set middle_east [expr {$die_width / 2 + 450}]
set_io_pin_constraint -pin_names [ports_matching {s_axi_* irq clk rst_n axi_aclk axi_aresetn test_mode scan_en}] \
  -region top:$middle_west-$middle_east

place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 10

# =============================================================================
# Boundary registers beside their partition
# =============================================================================

# A boundary register is found by what it connects to: a sample port or a
# partition's sample pin within a few gates of its D or Q.
proc trace_anchors {net forward depth} {
  set anchors {}
  if {$net eq "NULL"} {
    return $anchors
  }
  foreach bterm [$net getBTerms] {
    set direction [$bterm getIoType]
    if {($forward && $direction eq "OUTPUT") || (!$forward && $direction eq "INPUT")} {
      lappend anchors port:[$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {$forward != [$iterm isInputSignal]} {
      continue
    }
    if {[$master getName] eq "iqc_channel"} {
      lappend anchors pin:[$inst getName]/[[$iterm getMTerm] getName]
      continue
    }
    if {$depth == 0 || ![$master isCore] || [is_flop $inst]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other getSigType] ne "SIGNAL"} {
        continue
      }
      if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
        lappend anchors {*}[trace_anchors [$other getNet] $forward [expr {$depth - 1}]]
      }
    }
  }
  return $anchors
}

proc boundary_side {inst} {
  set anchors [concat \
    [trace_anchors [[$inst findITerm D] getNet] 0 4] \
    [trace_anchors [[$inst findITerm Q] getNet] 1 4]]
  foreach anchor $anchors {
    if {[regexp {^port:rx(\d)_} $anchor -> channel] || [regexp {^pin:u_channel(\d)/in_} $anchor -> channel]} {
      return [list west $channel]
    }
    if {[regexp {^port:bb(\d)_} $anchor -> channel] || [regexp {^pin:u_channel(\d)/out_} $anchor -> channel]} {
      return [list east $channel]
    }
  }
  return {}
}

# The regions cover the margin only around the sample pins, because other
# cells may not stand in a region: with regions the height of a partition,
# the repeaters of the partition nets and resets on the margin were pushed
# out to the channels. At 80 um either side they are about 60% full.
set boundary_reach 80.0
set regions {}
dict for {channel y} $partition_y {
  foreach side {west east} {
    set region [odb::dbRegion_create $block boundary_${side}_$channel]
    $region setRegionType INCLUSIVE
    set span [expr {$side eq "west" ? $in_span : $out_span}]
    set low  [dbu [expr {$y + [lindex $span 0] - $boundary_reach}]]
    set high [dbu [expr {$y + [lindex $span 1] + $boundary_reach}]]
    if {$side eq "west"} {
      odb::dbBox_create $region 0 $low [dbu $row_west_end] $high
    } else {
      odb::dbBox_create $region [dbu $row_east_start] $low [dbu $die_width] $high
    }
    dict set regions $side$channel [odb::dbGroup_create $region boundary_${side}_$channel]
  }
}

set boundary_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![is_flop $inst]} {
    continue
  }
  set side [boundary_side $inst]
  if {$side ne ""} {
    [dict get $regions [join $side ""]] addInst $inst
    incr boundary_count
  }
}

# A local reset register goes with the boundary registers whose reset pins
# it drives, through the test-mode bypass, so that its release is a short
# path. The bypass goes with it.
proc reset_loads {net depth} {
  set loads {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend loads $inst
    } elseif {$depth > 0 && [[$inst getMaster] isCore] && ![is_flop $inst]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lassign [reset_loads [$output getNet] [expr {$depth - 1}]] more more_gates
        lappend loads {*}$more
        lappend gates $inst {*}$more_gates
      }
    }
  }
  return [list $loads $gates]
}

set reset_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![is_flop $inst] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [reset_loads $net 2] loads gates
  set groups {}
  foreach load $loads {
    if {[$load getGroup] ne "NULL"} {
      dict incr groups [[$load getGroup] getName]
    }
  }
  if {[dict size $groups] == 1} {
    set group [$block findGroup [lindex [dict keys $groups] 0]]
    foreach member [concat [list $inst] $gates] {
      if {[$member getGroup] eq "NULL"} {
        $group addInst $member
      }
    }
    incr reset_count
  }
}

# =============================================================================
# Partition buses at the band's ends
# =============================================================================

# Registers that drive or take a partition's north pins go to the end of
# the band above the margin on the side of those pins, so that the buses
# run straight down the margin and their repeaters land on rows. The clock,
# reset and test pins in the middle of the edge are left to the trees.
set partition_middle [expr {$partition_width / 2}]
proc bus_side {inst} {
  set anchors [concat \
    [trace_anchors [[$inst findITerm D] getNet] 0 2] \
    [trace_anchors [[$inst findITerm Q] getNet] 1 2]]
  foreach anchor $anchors {
    if {![regexp {^pin:u_channel\d/(.*)$} $anchor -> pin]} {
      continue
    }
    if {![regexp {^(cfg|coef|snap|sts)_} $pin]} {
      continue
    }
    set box [[$::partition_master findMTerm $pin] getBBox]
    return [expr {[um [$box xMin]] < $::partition_middle ? "west" : "east"}]
  }
  return ""
}

set bus_flops {west {} east {}}
set bus_region {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![is_flop $inst] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set side [bus_side $inst]
  if {$side ne ""} {
    dict lappend bus_flops $side $inst
  }
}

# Each end region is as wide as the band is clear of SRAMs there, up to
# bus_end_width, and as deep as its flops need at bus_end_fill.
set bus_end_width 240.0
set bus_end_fill  0.45
set sram_west_x 1e12
set sram_east_x 0.0
foreach inst [concat $coef_srams $working_store] {
  set box [$inst getBBox]
  set sram_west_x [expr {min($sram_west_x, [um [$box xMin]] - $sram_halo)}]
  set sram_east_x [expr {max($sram_east_x, [um [$box xMax]] + $sram_halo)}]
}
set core_box [$block getCoreArea]
set core_west [um [$core_box xMin]]
set core_east [um [$core_box xMax]]
dict set bus_span west [list $core_west [expr {min($core_west + $bus_end_width, $sram_west_x)}]]
dict set bus_span east [list [expr {max($core_east - $bus_end_width, $sram_east_x)}] $core_east]

foreach side {west east} {
  set flops [dict get $bus_flops $side]
  if {[llength $flops] == 0} {
    continue
  }
  set area 0.0
  foreach inst $flops {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
      set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  lassign [dict get $bus_span $side] x0 x1
  set depth [snap_up [expr {$area / $bus_end_fill / ($x1 - $x0)}] $row_height]
  set region [odb::dbRegion_create $block bus_end_$side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $band_y] [dbu $x1] [dbu [expr {$band_y + $depth}]]
  set group [odb::dbGroup_create $region bus_end_$side]
  foreach inst $flops {
    $group addInst $inst
  }
  dict set bus_region $side [format "%.0f-%.0f x %.0f-%.0f um" $x0 $x1 $band_y [expr {$band_y + $depth}]]
}

# =============================================================================
# SRAM read registers at the pin edge
# =============================================================================

# The SRAMs' clock-to-output leaves about a nanosecond of the period, so
# the register that takes each data output stands in a strip along the
# macro's pin edge, above its pin halo.
set read_fill 0.45
set read_count 0
foreach sram [concat $coef_srams $working_store] {
  set readers {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [is_flop $inst] && [$inst getGroup] eq "NULL" && $inst ni $readers} {
        lappend readers $inst
      }
    }
  }
  if {[llength $readers] == 0} {
    continue
  }
  set area 0.0
  foreach inst $readers {
    set master [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set box [$sram getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [expr {[um [$box yMax]] + $sram_pin_halo}]
  set depth [snap_up [expr {max(4 * $row_height, $area / $read_fill / ($x1 - $x0))}] $row_height]
  set name read_[string map {. _ [ _ ] _ \\ {}} [$sram getName]]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu [expr {$y0 + $depth}]]
  set group [odb::dbGroup_create $region $name]
  foreach inst $readers {
    $group addInst $inst
  }
  incr read_count [llength $readers]
}

# =============================================================================
# Core reset synchronizer under its port
# =============================================================================

# The synchronizer and its test bypass drive the band's reset tree and the
# branches down to the partitions and the margins. Left free, the placer
# pulled them into the channel beside partition 3's reset pin, where there
# are no rows.
set core_reset_net [[[$block findInst [[lindex $partitions 0] getName]] findITerm rst_n] getNet]
set reset_cells [list [[$core_reset_net getFirstOutput] getInst]]
set frontier $reset_cells
for {set level 0} {$level < 2} {incr level} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [is_flop [$driver getInst]] && [$driver getInst] ni $reset_cells} {
        lappend reset_cells [$driver getInst]
        lappend next [$driver getInst]
      }
    }
  }
  set frontier $next
}

# The buffers and inverters that synthesis put on the reset port, ahead of
# the synchronizer and the margins' bypasses, go with it.
set frontier [list [[$block findBTerm rst_n] getNet]]
for {set level 0} {$level < 3} {incr level} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} $master] && $inst ni $reset_cells} {
        lappend reset_cells $inst
        lappend next [[$inst getFirstOutput] getNet]
      }
    }
  }
  set frontier $next
}

set reset_port_x [um [[[$block findBTerm rst_n] getBBox] xCenter]]
set reset_half_width 60.0
set reset_depth      [expr {16 * $row_height}]
set core_north [um [$core_box yMax]]
set region [odb::dbRegion_create $block core_reset]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu [expr {$reset_port_x - $reset_half_width}]] [dbu [expr {$core_north - $reset_depth}]] \
  [dbu [expr {$reset_port_x + $reset_half_width}]] [dbu $core_north]
set group [odb::dbGroup_create $region core_reset]
foreach inst $reset_cells {
  $group addInst $inst
}

# =============================================================================
# Summary
# =============================================================================

set rows_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_area [expr {$rows_area + [um [$box dx]] * [um [$box dy]]}]
}

set report [open $report_dir/1_floorplan.rpt w]
puts $report [format "%-28s %10.2f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-28s %10.2f x %.2f um" "partition" $partition_width $partition_height]
puts $report [format "%-28s %10.2f um" "partition pitch" $partition_pitch]
puts $report [format "%-28s %10.2f um" "band bottom" $band_y]
puts $report [format "%-28s %10.2f um" "band depth" $band_depth]
puts $report [format "%-28s %10.0f um2" "cell area with scan" $cell_area]
puts $report [format "%-28s %10d" "flops" $flop_count]
puts $report [format "%-28s %10.0f um2" "rows needed" $rows_needed]
puts $report [format "%-28s %10.0f um2" "margin rows" $margin_rows]
puts $report [format "%-28s %10.0f um2" "SRAM keep-out" $sram_keepout]
puts $report [format "%-28s %10.0f um2" "row area" $rows_area]
puts $report [format "%-28s %10.1f %%" "utilization before repair" [expr {100 * $cell_area / $rows_area}]]
puts $report [format "%-28s %10d" "boundary registers" $boundary_count]
puts $report [format "%-28s %10d" "local reset registers" $reset_count]
puts $report [format "%-28s %10d" "SRAM read registers" $read_count]
puts $report [format "%-28s %10s   x %.0f um" "core reset synchronizer" [join [lmap inst $reset_cells {$inst getName}] " "] $reset_port_x]

# Bus nets by partition and end of the north edge. The margin beside
# partition k carries the buses of the partitions south of it.
foreach inst $partitions {
  set counts {west 0 east 0}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || ![regexp {^(cfg|coef|snap|sts|scan_in|scan_out)} $pin]} {
      continue
    }
    set side [expr {[um [[[$iterm getMTerm] getBBox] xMin]] < $partition_middle ? "west" : "east"}]
    dict incr counts $side
  }
  dict set bus_counts [$inst getName] $counts
}
set south_west 0
set south_east 0
foreach inst [lreverse $partitions] {
  puts $report [format "%-28s %10s   west %3d east %3d, beside it west %3d east %3d" "bus nets" [$inst getName] \
    [dict get $bus_counts [$inst getName] west] [dict get $bus_counts [$inst getName] east] $south_west $south_east]
  incr south_west [dict get $bus_counts [$inst getName] west]
  incr south_east [dict get $bus_counts [$inst getName] east]
}
puts $report [format "%-28s %10.2f %10.2f um" "margin rows, lanes west" $row_west_end [expr {$partition_x - $partition_halo - $row_west_end}]]
puts $report [format "%-28s %10.2f %10.2f um" "margin rows, lanes east" [expr {$die_width - $row_east_start}] \
  [expr {$row_east_start - $partition_x - $partition_width - $partition_halo}]]
foreach side {west east} {
  if {[dict exists $bus_region $side]} {
    puts $report [format "%-28s %10d   %s" "bus registers $side" [llength [dict get $bus_flops $side]] [dict get $bus_region $side]]
  }
}
foreach inst [concat $partitions $coef_srams $working_store] {
  set box [$inst getBBox]
  puts $report [format "%-28s %10.2f %10.2f %s" [$inst getName] [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}
close $report
puts [exec cat $report_dir/1_floorplan.rpt]

write_stage 1_floorplan
