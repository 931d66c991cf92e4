# =============================================================================
# reports.tcl : timing and utilization reports of a stage
# =============================================================================

proc write_placed_reports {report_dir stage unit_patterns source_patterns} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Utilization over row area; banks, halos and blockages hold no rows
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set cell_area 0.0
  set cell_count 0
  set buffer_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cell_count
    if {[string match "sg13g2_buf_*" [$master getName]] || [string match "sg13g2_inv_*" [$master getName]]} {
      incr buffer_count
    }
  }

  set stream [open $report_dir/${stage}_utilization.rpt w]
  puts $stream [format "%-24s %14.1f" "row area (um2)" $row_area]
  puts $stream [format "%-24s %14.1f" "cell area (um2)" $cell_area]
  puts $stream [format "%-24s %14.1f" "utilization (%)" [expr {100.0 * $cell_area / $row_area}]]
  puts $stream [format "%-24s %14d" "cells" $cell_count]
  puts $stream [format "%-24s %14d" "buffers and inverters" $buffer_count]
  close $stream

  with_output_to_variable summary {
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
  }
  set stream [open $report_dir/${stage}_summary.rpt w]
  puts $stream $summary
  close $stream

  with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
  }
  set stream [open $report_dir/${stage}_setup_paths.rpt w]
  puts $stream $paths
  close $stream

  # Worst path of each unit, by endpoint or by the banks' pins
  set units {}
  set registers {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {![string match "*/D" $name]} continue
    foreach {unit pattern} $unit_patterns {
      if {[string match $pattern $name]} {
        dict lappend registers $unit $pin
        break
      }
    }
  }
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend banks [get_cells [$inst getName]]
    }
  }
  with_output_to_variable by_unit {
    puts "unit: SRAM read (from the banks)"
    report_checks -path_delay max -from $banks -format end -group_path_count 3
    puts "unit: SRAM address and data (into the banks)"
    report_checks -path_delay max -to $banks -format end -group_path_count 3
    puts "unit: output ports"
    report_checks -path_delay max -to [all_outputs] -format end -group_path_count 3
    foreach {unit pattern} $source_patterns {
      set sources [lsearch -all -inline -glob [lmap cell [get_cells *] {get_full_name $cell}] $pattern]
      puts "unit: $unit"
      report_checks -path_delay max -from [get_cells $sources] -format end -group_path_count 3
    }
    dict for {unit pins} $registers {
      puts "unit: $unit"
      report_checks -path_delay max -to $pins -format end -group_path_count 3
    }
  }
  set stream [open $report_dir/${stage}_units.rpt w]
  puts $stream $by_unit
  close $stream

  with_output_to_variable checks {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set stream [open $report_dir/${stage}_electrical.rpt w]
  puts $stream $checks
  close $stream

  puts "$stage: [string trim $summary]"
  puts "$stage: utilization [format %.1f [expr {100.0 * $cell_area / $row_area}]]% of [format %.0f $row_area] um2 of rows, $cell_count cells"
}
