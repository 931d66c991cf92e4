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

# =============================================================================
# Outline
# =============================================================================

set site_width         0.48
set row_height         3.78
set core_inset_x       [expr {2 * $site_width}]
set core_inset_y       $row_height
set side_margin        30.0
set south_margin       30.0
set channel_space      40.0
set partition_halo     4.0
set sram_halo          20.0
set sram_pin_halo      10.0
set target_utilization 0.64

# Repair buffers and the scan_en tree come on top of the netlist's cells,
# and the band is sized for the placed area.
set repair_allowance   1.10

set partitions [insts_of iqc_channel]
set partition_master [$db findMaster iqc_channel]
set partition_width  [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]

set partition_x     [snap_up $side_margin $site_width]
set die_width       [snap_up [expr {2 * $partition_x + $partition_width}] $site_width]
set partition_pitch [snap_up [expr {$partition_height + $channel_space}] $row_height]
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

# Margin columns run from the south edge up to the band.
set margin_width [expr {$die_width - $partition_width - 2 * $partition_halo}]
set margin_rows  [expr {$margin_width * $band_y}]

set sram_keepout 0.0
set srams_placed [concat [insts_of RM_IHPSG13_1P_256x32*] [insts_of RM_IHPSG13_1P_64x64*]]
foreach inst $srams_placed {
  set master [$inst getMaster]
  set width  [expr {[um [$master getWidth]] + 2 * $sram_halo}]
  set height [expr {[um [$master getHeight]] + $sram_pin_halo}]
  set sram_keepout [expr {$sram_keepout + $width * $height}]
}

set rows_needed [expr {$cell_area * $repair_allowance / $target_utilization}]
set band_depth  [expr {($rows_needed - $margin_rows + $sram_keepout) / $die_width}]
set band_depth  [snap_up [expr {max($band_depth, 250.0)}] $row_height]
set die_height  [expr {$band_y + $band_depth}]

# The core stays one row inside the die, so that the rails and their vias
# do too.
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset_x $core_inset_y [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]]
source flow/common/tracks.tcl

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
# than 100 um apart. Windows of eight pins or more carry buses.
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
    if {$x - $high > 100.0} {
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

set regions {}
dict for {channel y} $partition_y {
  foreach side {west east} {
    set region [odb::dbRegion_create $block boundary_${side}_$channel]
    $region setRegionType INCLUSIVE
    if {$side eq "west"} {
      odb::dbBox_create $region 0 [dbu $y] [dbu [expr {$partition_x - $partition_halo}]] [dbu [expr {$y + $partition_height}]]
    } else {
      odb::dbBox_create $region [dbu [expr {$partition_x + $partition_width + $partition_halo}]] [dbu $y] \
        [dbu $die_width] [dbu [expr {$y + $partition_height}]]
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
puts $report [format "%-28s %10.0f um2" "row area" $rows_area]
puts $report [format "%-28s %10.1f %%" "utilization before repair" [expr {100 * $cell_area / $rows_area}]]
puts $report [format "%-28s %10d" "boundary registers" $boundary_count]
foreach inst [concat $partitions $coef_srams $working_store] {
  set box [$inst getBBox]
  puts $report [format "%-28s %10.2f %10.2f %s" [$inst getName] [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}
close $report
puts [exec cat $report_dir/1_floorplan.rpt]

write_stage 1_floorplan
