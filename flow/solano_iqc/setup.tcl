# =============================================================================
# setup.tcl : paths, libraries and stage checkpoints of the top
# =============================================================================

source flow/common/hooks.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design       solano_iqc
set sram_macros  {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set build_dir    [setting TOP_BUILD_DIR build/solano_iqc]
set abstract_dir [setting ABSTRACT_DIR build/iqc_channel/abstract]
set netlist      [setting TOP_NETLIST build/synth/solano_iqc/solano_iqc.v]
set sdc_file     [setting TOP_SDC constraints/solano_iqc_func.sdc]
set report_dir   $build_dir/reports
set stage_start  [clock milliseconds]
file mkdir $build_dir $report_dir

# Partition abstract: one LEF, and one Liberty view a corner. The top is
# placed and timed at the slow corner only.
proc partition_view {pattern} {
  set files [glob -nocomplain -directory $::abstract_dir $pattern]
  if {[llength $files] != 1} {
    error "expected one $pattern in $::abstract_dir, found [llength $files]"
  }
  return [lindex $files 0]
}

proc read_libraries {physical} {
  set ::read_physical $physical
  uplevel #0 source flow/common/libraries.tcl
  if {$physical} {
    read_lef [partition_view iqc_channel*.lef]
  }
  read_liberty [partition_view iqc_channel*slow*.lib]
}

proc read_stage {name} {
  read_libraries 0
  read_db $::build_dir/$name.odb
  read_sdc $::sdc_file
  source flow/common/rc.tcl
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  set times [open $::report_dir/stage_times.rpt a]
  puts $times [format "%-20s %8.1f s" $name $seconds]
  close $times
}

# Supply nets and pins
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# Scan twins of the kit's flops
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}]
}

proc insts_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  set named {}
  foreach inst $found {
    lappend named [list [$inst getName] $inst]
  }
  return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}

# Placement density
# The side margins hold little beyond the boundary registers, so the band
# carries most of the cells: its own fill sets the target.
proc place_density {} {
  set block [ord::get_db_block]
  set band_bottom 1e12
  foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin])}]
    }
  }
  set band_rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $band_bottom} {
      set band_rows [expr {$band_rows + [um [$box dx]] * [um [$box dy]]}]
    }
  }
  set band_cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$inst getGroup] eq "NULL"} {
      set band_cells [expr {$band_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set density [expr {min(0.92, max(0.60, $band_cells / $band_rows + 0.08))}]
  puts [format "place density %.2f (band rows %.0f um2, cells outside the margins %.0f um2)" $density $band_rows $band_cells]
  return $density
}

# Partition nets
# The buses to the partitions' north pins run down the margins' lanes on
# Metal2 to Metal5, with repeaters in the margin rows beside them, and take
# TopMetal1 over the partitions where a lane runs short. Held to TopMetal1
# alone, the 324 bus nets overflowed the gaps between the partitions'
# straps. The reset branch to the partitions' pins in the middle of their
# north edges has no rows on its way, so it stays on TopMetal1, and so do
# the partitions' clock trunks.
proc partition_net_layers {} {
  set reset_branch [[[[ord::get_db_block] findInst u_channel0] findITerm rst_n] getNet]
  if {[string match reset_partitions* [$reset_branch getName]]} {
    set_net_routing -layers TopMetal1 [get_nets [$reset_branch getName]]
    puts "reset branch [$reset_branch getName] routed on TopMetal1"
  }
  set trunks [get_nets -quiet partition_clock_*]
  if {[llength $trunks] > 0} {
    set_net_routing -layers TopMetal1 $trunks
    puts "[llength $trunks] partition clock trunks routed on TopMetal1"
  }

  # The reset branches down the margins run unbuffered on TopMetal1 in the
  # lanes.
  set margin_nets [get_nets -quiet {reset_west* reset_east* reset_port*_west* reset_port*_east*}]
  if {[llength $margin_nets] > 0} {
    set_net_routing -layers TopMetal1 $margin_nets
  }
  puts "[llength $margin_nets] reset branches routed on TopMetal1"

}

# Global routing capacity
# Metal2 is held back over the rows: crowding it among the cells slows
# detailed routing far more than it gains at global route. The margins'
# lanes have no rows and keep it nearly whole for the partition buses.
proc routing_adjustments {} {
  set block [ord::get_db_block]
  set layer_adjustments {Metal2 0.15 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  set row_metal2_adjustment 0.5
  set die     [$block getDieArea]
  set die_x1  [um [$die xMax]]
  set die_y1  [um [$die yMax]]
  set partition_box [[$block findInst u_channel0] getBBox]
  set band_bottom 1e12
  foreach inst [insts_of RM_IHPSG13_*] {
    set band_bottom [expr {min($band_bottom, [um [[$inst getBBox] yMin]])}]
  }
  set lane_west 1e12
  set lane_east 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMin]] >= $band_bottom} continue
    if {[$box xMax] < [$partition_box xMin]} {
      set lane_west [expr {min($lane_west, [um [$box xMax]])}]
    } elseif {[$box xMin] > [$partition_box xMax]} {
      set lane_east [expr {max($lane_east, [um [$box xMin]])}]
    }
  }
  foreach region [list [list 0 $band_bottom $die_x1 $die_y1] [list 0 0 $lane_west $band_bottom] [list $lane_east 0 $die_x1 $band_bottom]] {
    set_global_routing_region_adjustment $region -layer Metal2 -adjustment $row_metal2_adjustment
  }
  puts [format "Metal2 held back by %.2f over the band and the margin rows (lanes from %.2f and to %.2f um)" \
    $row_metal2_adjustment $lane_west $lane_east]
}

# Three corners from the clock tree on
# Each corner takes the cells', the SRAMs' and the partition's view of its
# own. Setup is repaired at the slow corner, hold at the fast one.
proc read_corners {} {
  array set cell_corner {
    slow sg13g2_stdcell_slow_1p08V_125C
    typ  sg13g2_stdcell_typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C
  }
  array set sram_corner {
    slow slow_1p08V_125C
    typ  typ_1p20V_25C
    fast fast_1p32V_m55C
  }
  set ::corners {slow typ fast}
  define_corners {*}$::corners
  foreach corner $::corners {
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/$cell_corner($corner).lib
    foreach macro $::sram_macros {
      read_liberty -corner $corner $::env(SRAM_DIR)/lib/${macro}_$sram_corner($corner).lib
    }
    read_liberty -corner $corner [partition_view iqc_channel_$corner.lib]
  }
}

# Via resistance for extraction
# The flow's RC setup gives each via a tenth of the resistance that the
# kit's technology LEF states (2 against 20 ohms a cut on Via1 to Via4),
# which put the clock tree's stacked vias 0.16 ns early at the fast corner
# against sign-off (run record solano_iqc_route_06). Extraction takes the
# LEF's figures.
proc kit_cut_resistance {} {
  set stream [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
  set lines [split [read $stream] \n]
  close $stream
  set tech [ord::get_db_tech]
  set name ""
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set layer [$tech findLayer $name]
      if {$layer ne "NULL"} {
        $layer setResistance $ohms
      }
    }
  }
}

# Extracted parasitics by corner
# The kit's extraction rules are nominal. The slow corner takes their
# capacitance times 1.12 and the fast corner times 0.88, the spread that
# sign-off times with. Read nominal at every corner, the routed top missed
# sign-off's setup by 0.26 ns and its hold by 0.13 ns at the boundary
# registers (run record solano_iqc_route_06).
proc read_corner_spefs {spef} {
  foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
    set scaled [file rootname $spef]_$corner.spef
    exec sed -e "1,40s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $scaled
    read_spef -corner $corner $scaled
  }
}

# A stage behind the tree: propagated clocks and the budgets counted from
# the registers' mean arrival. Scan enable is left free, so that repair
# sees the shift paths and pads their hold. Sign-off holds it in each mode.
proc read_routed_stage {name} {
  read_corners
  read_db $::build_dir/$name.odb
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  source flow/common/rc.tcl
}
