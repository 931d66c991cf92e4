# =============================================================================
# handoff_sdc.tcl : stand-alone constraints of one mode
# =============================================================================

set level      $::env(LEVEL)
set mode       $::env(MODE)
set database   $::env(DATABASE)
set sdc        $::env(SDC)
set output     $::env(OUTPUT)
array set spef $::env(SPEFS)
array set block_lib [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]

set corners {slow typ fast}
set srams   {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

set_thread_count 4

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

# -----------------------------------------------------------------------------
# Views, layout and parasitics of all three corners
# -----------------------------------------------------------------------------

# All corners share one session here, so that each port budget's reference
# register is the one nearest the mean clock arrival at every corner.
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/$cell_corner($corner).lib
  foreach macro $srams {
    read_liberty -corner $corner $::env(SRAM_DIR)/lib/${macro}_$sram_corner($corner).lib
  }
  if {[info exists block_lib($corner)]} {
    read_liberty -corner $corner $block_lib($corner)
  }
}
read_db $database
foreach corner $corners {
  read_spef -corner $corner $spef($corner)
}

# -----------------------------------------------------------------------------
# Constraints after the tree
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Reference registers against each corner's mean arrival
# -----------------------------------------------------------------------------

proc mean_arrival_at {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in corner $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

set worst_gap  0.0
set references {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set budget [at_mean_arrival $name]
  set at [lsearch -exact $budget -reference_pin]
  if {$at < 0} {
    error "port budgets of $name have no reference register: is the clock tree in $database?"
  }
  set pin [lindex $budget $at+1]
  lappend references $name [get_full_name $pin]
  foreach corner $corners {
    set mean    [mean_clock_arrival $name $corner]
    set arrival [mean_arrival_at $pin $corner]
    set gap     [expr {$arrival - $mean}]
    set worst_gap [expr {max($worst_gap, abs($gap))}]
    puts [format "reference %-9s %-5s %-56s %8.4f ns, mean %8.4f ns, off by %+7.4f ns" \
      $name $corner [get_full_name $pin] $arrival $mean $gap]
  }
}
puts [format "largest offset of a reference register from the mean: %.4f ns" $worst_gap]

# -----------------------------------------------------------------------------
# Hand-off file
# -----------------------------------------------------------------------------

set written $output.written
write_sdc -no_timestamp -digits 6 $written

set stream [open $written]
set body [split [read $stream] \n]
close $stream
file delete $written

# The writer's own stamp names the tool, so it is left out. The writer
# also names the first corner's library in each driving cell, which would
# hold the slow buffer at every corner, so the library is taken off and each
# corner finds its own. The analysis type that sign-off uses has no line of
# the writer's and is added.
set lines {}
foreach line $body {
  if {[regexp {^# generated-by:} $line]} continue
  if {[regexp {^set_driving_cell } $line]} {
    regsub { -library \S+} $line {} line
  }
  lappend lines $line
}

set commit [expr {[catch {exec git rev-parse --short HEAD} hash] ? "unknown" : $hash}]
if {![catch {exec git status --porcelain --untracked-files=no} changed] && $changed ne ""} {
  append commit ", work tree modified"
}
set stream [open $output w]
puts $stream "# $level, mode $mode: constraints after the clock tree, every budget resolved"
puts $stream "# from $sdc on $database (commit $commit)"
puts $stream "# port budgets count from the clock arrival at the named reference register,"
puts $stream [format "# within %.4f ns of the mean register arrival at the slow, typ and fast corners" $worst_gap]
puts $stream [join $lines \n]
puts $stream "set_operating_conditions -analysis_type on_chip_variation"
close $stream

# -----------------------------------------------------------------------------
# Stand-alone file
# -----------------------------------------------------------------------------

set stream [open $output]
set text [read $stream]
close $stream

set faults {}
foreach {pattern what} {
  {(?n)^\s*source\s}                   "a source line"
  {(?n)^\s*(set|proc)\s+[a-z_]+\s}     "a Tcl variable or procedure"
  {/opt/}                               "a path to an installation"
  {mean_clock_arrival|at_mean_arrival}  "a budget helper"
  {set_clock_latency}                   "an ideal clock latency"
  {-library}                            "a library named for one corner"
} {
  if {[regexp -- $pattern $text]} {
    lappend faults "holds $what"
  }
}
foreach clock [all_clocks] {
  if {![regexp "set_propagated_clock \\\[get_clocks \\{[get_name $clock]\\}\\\]" $text]} {
    lappend faults "clock [get_name $clock] is not propagated"
  }
}
dict for {clock pin} $references {
  if {[string first "-clock \[get_clocks {$clock}\] " $text] >= 0 && [string first "-reference_pin \[get_pins {$pin}\]" $text] < 0} {
    lappend faults "budgets of $clock do not count from $pin"
  }
}

# Clock ports and ports held by case analysis need no budget
proc ports_named {text pattern} {
  set names {}
  foreach {line name} [regexp -all -inline -line $pattern $text] {
    dict set names $name 1
  }
  return $names
}
set exempt  [dict merge [ports_named $text {^create_(?:generated_)?clock .*\[get_ports \{([^\}]+)\}\]$}] \
                        [ports_named $text {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]$}]]
set delayed [ports_named $text {^set_input_delay .*\[get_ports \{([^\}]+)\}\]$}]
set budgets [ports_named $text {^set_output_delay .*\[get_ports \{([^\}]+)\}\]$}]
set driven  [ports_named $text {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$}]
set loaded  [ports_named $text {^set_load .*\[get_ports \{([^\}]+)\}\]$}]

set inputs  0
set outputs 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  switch [get_property $port direction] {
    input {
      if {![dict exists $driven $name]} {
        lappend faults "input $name has no driving cell"
      }
      if {[dict exists $exempt $name]} continue
      incr inputs
      if {![dict exists $delayed $name]} {
        lappend faults "input $name has no input delay"
      }
    }
    output {
      incr outputs
      if {![dict exists $budgets $name]} {
        lappend faults "output $name has no output delay"
      }
      if {![dict exists $loaded $name]} {
        lappend faults "output $name has no load"
      }
    }
  }
}

puts [format "%s: %d clocks, %d data inputs, %d outputs" $output [llength [all_clocks]] $inputs $outputs]
foreach fault $faults {
  puts "FAIL  $output $fault"
}
puts "hand-off SDC of $level, $mode: [llength $faults] faults"
if {[llength $faults] > 0} {
  exit 1
}
