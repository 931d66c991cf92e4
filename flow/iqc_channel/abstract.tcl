# =============================================================================
# abstract.tcl : partition LEF and timing view of one corner
# =============================================================================

source flow/iqc_channel/settings.tcl
set read_physical 0
source flow/common/libraries.tcl

set abstract_dir $build_dir/abstract
set source_db    [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "9_finish"}]
set routed       [expr {$source_db in {8_route 9_finish}}]
file mkdir $abstract_dir

read_db $build_dir/$source_db.odb
source flow/common/rc.tcl

# -----------------------------------------------------------------------------
# Constraints without input drivers
# -----------------------------------------------------------------------------

# The timing model would count the driving cell of every input, clock
# included, into each arc, so the views are written from a copy of the
# constraints that leaves set_driving_cell out.
proc constraints_without_drivers {sdc_path} {
  set stream [open $sdc_path]
  set lines {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> included]} {
      lappend lines [constraints_without_drivers $included]
    } elseif {![regexp {^\s*set_driving_cell\s} $line]} {
      lappend lines $line
    }
  }
  close $stream
  return [join $lines \n]
}

set view_sdc $abstract_dir/iqc_channel_view_$corner.sdc
set stream [open $view_sdc w]
puts $stream [constraints_without_drivers $sdc_file]
close $stream

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------

# One corner per session: with several loaded, a fast view would take the
# slow clock-to-output.
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc

# The view keeps scan_en's arcs, so that the top's shift mode times its
# tree into the partition. The top's functional mode holds it at 0.
unset_case_analysis [get_ports scan_en]
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $abstract_dir/iqc_channel_$corner.spef
  read_spef $abstract_dir/iqc_channel_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name iqc_channel_$corner $abstract_dir/iqc_channel_$corner.lib

# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

# Metal1 to Metal5 are closed over the whole partition. TopMetal1 is
# blocked only under the partition's own shapes, so that the top can run its
# own straps and signals between them. Signals stop at Metal5, so those
# shapes are the supply straps alone.
proc top_metal_rects {block dbu} {
  set rects {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
        lappend rects [format "     RECT  %g %g %g %g ;" \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  return [lsort -unique $rects]
}

if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set closed_lef $abstract_dir/iqc_channel_closed.lef
  write_abstract_lef -bloat_occupied_layers $closed_lef

  set stream [open $closed_lef]
  set text [read $stream]
  close $stream
  file delete $closed_lef

  set lines {}
  set in_obstruction 0
  set layer ""
  foreach line [split $text \n] {
    if {[regexp {^  OBS} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^  END} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      lappend lines $line
      if {$layer eq "TopMetal1"} {
        lappend lines {*}[top_metal_rects $block [$block getDbUnitsPerMicron]]
      }
      continue
    } elseif {$in_obstruction && $layer eq "TopMetal1"} {
      continue
    }
    lappend lines $line
  }
  set stream [open $abstract_dir/iqc_channel.lef w]
  puts -nonewline $stream [join $lines \n]
  close $stream

  write_verilog $abstract_dir/iqc_channel.v
}
