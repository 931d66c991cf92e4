# =============================================================================
# patch.tcl : revision 2 wired into spare cells
# =============================================================================

source flow/solano_iqc/setup.tcl
source flow/solano_iqc/stage_timing.tcl

set base_dir [setting BASE_DIR build/solano_iqc]
set_thread_count [setting ROUTE_THREADS 8]

read_corners
read_db $base_dir/6_finish.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
foreach corner $::corners {
  read_spef -corner $corner $base_dir/final_$corner.spef
}

set block [ord::get_db_block]
set db    [ord::get_db]

# Names as the database keeps them, with escaped brackets
proc find_net {name} {
  set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  return [[[find_inst $inst_name] findITerm $pin] getNet]
}

# Loads of a net, ports included
proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# The net on PIN of the registers matching PATTERN that is nearest to INST
# and can take one more load within the cells' fanout limit of 8
proc net_with_room {inst pattern pin} {
  lassign [centre $inst] x y
  set best NULL
  set best_distance 1e18
  foreach candidate [$::block getInsts] {
    if {![string match $pattern [$candidate getName]]} continue
    set iterm [$candidate findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[load_count [$iterm getNet]] >= 8} continue
    lassign [centre $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best [$iterm getNet]
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no $pin net of $pattern with room near [$inst getName]"
  }
  return $best
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# =============================================================================
# Base nets that the revision taps
# =============================================================================

# Each tapped net equals a net of the revision's synthesized netlist. The
# pairs were found and proved by flow/solano_iqc_eco/match_nets.py, which
# compares both netlists exhaustively over each net's inputs.
set status_11   {u_core_regs.irq_status[11]$_DFF_PP0_}
set enable_11   {u_core_regs.irq_enable[11]$_DFFE_PP0P_}
set read_12     {u_core_regs.host_read_data[12]$_DFFE_PP0P_}
set core_irq    {u_core_regs.core_irq$_DFF_PP0_}
set rdata_0     {u_axi_regs.s_axi_rdata[0]$_DFFE_PP0P_}
set rdata_1     {u_axi_regs.s_axi_rdata[1]$_DFFE_PP0P_}

set tap [dict create]
# Host write data bit 12 and byte strobe 1, true and inverted
dict set tap write_data_12      [find_net {u_axi_regs.host_write_data[12]}]
dict set tap write_strobe_1     [find_net net50737]
dict set tap write_strobe_1_n   [find_net net55862]
# Refused staging write, one cycle
dict set tap staging_refused    [find_net u_coef_store.memory_error]
# Register write to IRQ_STATUS, high and low when taken
dict set tap status_write       [find_net _01909_]
dict set tap status_write_n     [find_net _01910_]
# Register write to IRQ_ENABLE, low when taken
dict set tap enable_write_n     [find_net net52253]
# Address decodes of IRQ_STATUS and IRQ_ENABLE for a read
dict set tap word_status        [find_net _01224_]
dict set tap word_enable        [find_net _01219_]
# Register read into host_read_data, low when taken
dict set tap read_load_n        [find_net _01285_]
# Present next state of host_read_data[12], core_irq and s_axi_rdata[1]
dict set tap read_12_next       [pin_net $read_12 D]
dict set tap core_irq_next      [pin_net $core_irq D]
dict set tap rdata_1_next       [pin_net $rdata_1 D]
# ID read into s_axi_rdata, and the load of the read data register
dict set tap id_read            [find_net _01161_]
dict set tap rdata_load         [find_net _01083_]

# =============================================================================
# Patch
# =============================================================================

# One row per gate: kind, inputs by pin, output signal, and the register
# whose timing the gate serves. New signals are nets of the patch.
set gates {
  status_flop    sdfrbpq  {D status_next}                                   staging_status    status_11
  enable_flop    sdfrbpq  {D enable_next}                                   staging_enable    enable_11

  enable_write   nor2     {A enable_write_n B write_strobe_1_n}             enable_write      enable_11
  enable_mux     mux2     {S enable_write A0 staging_enable A1 write_data_12}  enable_next   enable_11

  clear_data     nand2    {A write_strobe_1 B write_data_12}                clear_data_n      status_11
  keep_status    mux2     {S status_write A0 status_write_n A1 clear_data_n}  keep_status   status_11
  status_hold    a21oi    {A1 staging_status A2 keep_status B1 staging_refused}  status_next_n  status_11
  status_invert  inv      {A status_next_n}                                 status_next       status_11

  irq_term       a21oi    {A1 staging_status A2 staging_enable B1 core_irq_next}  core_irq_new_n  core_irq
  irq_invert     inv      {A core_irq_new_n}                                core_irq_new      core_irq

  read_status    nand2    {A word_status B staging_status}                  read_status_n     read_12
  read_enable    nand2    {A word_enable B staging_enable}                  read_enable_n     read_12
  read_term      a21oi    {A1 read_status_n A2 read_enable_n B1 read_load_n}  read_term       read_12
  read_merge     nor2     {A read_12_next B read_term}                      read_12_new_n     read_12
  read_invert    inv      {A read_12_new_n}                                 read_12_new       read_12

  id_bit_1       a21oi    {A1 id_read A2 rdata_load B1 rdata_1_next}        rdata_1_new_n     rdata_1
  id_invert      inv      {A rdata_1_new_n}                                 rdata_1_new       rdata_1
}

# Register inputs that move to the patch's signals
set moves [list \
  [list $read_12 D read_12_new] \
  [list $core_irq D core_irq_new] \
  [list $rdata_1 D rdata_1_new]]

# ID bit 0 leaves the ID read: the OR term of s_axi_rdata[0]'s load goes to
# a tie-low cell of the nearest cluster.
set id_bit_0_pin [[find_inst _37333_] findITerm B1]

array set spare_master {
  nand2 sg13g2_nand2_2   nor2 sg13g2_nor2_2   a21oi sg13g2_a21oi_1   mux2 sg13g2_mux2_1
  inv   sg13g2_inv_4     buf  sg13g2_buf_4    sdfrbpq sg13g2_sdfrbpq_1
}

# =============================================================================
# Spare choice by slack and distance
# =============================================================================

# Free spares: every member of a cluster whose inputs all sit on its tie
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master]} continue
  lappend free $inst
}

# Gates of each kind against the free spares within reach of the register
# logic, before any choice: the patch must fit the clusters nearby
set reach_um 300.0
set logic_x 0.0
set logic_y 0.0
set registers [list $status_11 $enable_11 $read_12 $core_irq $rdata_1]
foreach register $registers {
  lassign [centre [find_inst $register]] x y
  set logic_x [expr {$logic_x + $x / [llength $registers]}]
  set logic_y [expr {$logic_y + $y / [llength $registers]}]
}
set plan [open $report_dir/eco_patch.rpt w]
puts $plan [format "register logic at (%.1f, %.1f) um; free spares within %.0f um" \
  [expr {$logic_x / 1000.0}] [expr {$logic_y / 1000.0}] $reach_um]
puts $plan [format "%-8s %6s %6s" kind needed free]
set short {}
foreach kind [lsort [array names spare_master]] {
  set needed 0
  foreach {gate gate_kind inputs output register} $gates {
    if {$gate_kind eq $kind} {incr needed}
  }
  set near 0
  foreach inst $free {
    if {[[$inst getMaster] getName] ne $spare_master($kind)} continue
    lassign [centre $inst] x y
    if {hypot($x - $logic_x, $y - $logic_y) / 1000.0 <= $reach_um} {incr near}
  }
  puts $plan [format "%-8s %6d %6d" $kind $needed $near]
  if {$needed > $near} {
    lappend short $kind
  }
}
if {[llength $short] > 0} {
  error "the patch needs more spares than lie within $reach_um um: $short"
}
puts $plan ""

proc slack_at {inst_name pin} {
  set slack [get_property [get_pins "[string map {[ \\[ ] \\]} $inst_name]/$pin"] slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e3
  }
  return $slack
}

# Gates of the tighter registers choose first, each the nearest free spare
# of its kind to the register that it serves.
set order {}
foreach {gate kind inputs output register} $gates {
  set register_name [set $register]
  lappend order [list $gate [slack_at $register_name D] $kind $register_name]
}
set order [lsort -real -index 1 $order]

set chosen [dict create]
set used {}
puts $plan [format "%-14s %-8s %-26s %8s %8s  %s" gate kind spare "dist um" "slack ns" register]
foreach entry $order {
  lassign $entry gate slack kind register_name
  lassign [centre [find_inst $register_name]] x y
  set best NULL
  set best_distance 1e18
  foreach inst $free {
    if {[[$inst getMaster] getName] ne $spare_master($kind) || [$inst getName] in $used} continue
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no free spare $kind for $gate"
  }
  dict set chosen $gate $best
  lappend used [$best getName]
  puts $plan [format "%-14s %-8s %-26s %8.1f %8.3f  %s" $gate $kind [$best getName] [expr {$best_distance / 1000.0}] $slack $register_name]
}

# =============================================================================
# Wiring
# =============================================================================

global_route -start_incremental

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# Signals of the patch
set signal $tap
set kept [dict create]
foreach {gate kind inputs output register} $gates {
  if {![dict exists $signal $output]} {
    dict set signal $output [odb::dbNet_create $block eco_$output]
  }
}

# Spare inputs leave their tie, outputs drive the patch's nets. The spares
# are dont_touch until they are wired, and again after.
foreach {gate kind inputs output register} $gates {
  set inst [dict get $chosen $gate]
  dict set kept $gate [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isClocked]} {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
  foreach {pin name} $inputs {
    set net [dict get $signal $name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect [dict get $signal $output]
      touch [dict get $signal $output]
    }
  }
}

foreach move $moves {
  lassign $move register_name pin name
  set iterm [[find_inst $register_name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $signal $name]
}

# Tie-low of the cluster nearest to s_axi_rdata[0]'s load gate
lassign [centre [$id_bit_0_pin getInst]] x y
set tie_net NULL
set best_distance 1e18
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_tie$} [$inst getName]]} continue
  lassign [centre $inst] sx sy
  set distance [expr {abs($sx - $x) + abs($sy - $y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set tie_net [[$inst findITerm L_LO] getNet]
  }
}
touch [$id_bit_0_pin getNet]
$id_bit_0_pin disconnect
$id_bit_0_pin connect $tie_net
touch $tie_net
puts $plan [format "%-14s %-8s %-26s %8.1f" id_bit_0 tie [$tie_net getName] [expr {$best_distance / 1000.0}]]

# Both flops take the core reset of IRQ_STATUS[11] and join the scan chain
# of their nearest register
foreach gate {status_flop enable_flop} {
  set flop [dict get $chosen $gate]
  set reset [net_with_room $flop {u_core_regs.*} RESET_B]
  [$flop findITerm RESET_B] connect $reset
  touch $reset
}
source [file dirname [info script]]/scan_insert.tcl
foreach gate {status_flop enable_flop} {
  scan_insert [dict get $chosen $gate]
}
write_chain_report $base_dir/reports/3_2_scan_chains.rpt $report_dir/3_2_scan_chains.rpt
close $plan
foreach {gate kind inputs output register} $gates {
  [dict get $chosen $gate] setDoNotTouch [dict get $kept $gate]
}

# Every touched net that a gate drives stays within the fanout limit of 8.
# The spares' tie nets are constants and hold their cluster's inputs.
foreach net [dict values $touched] {
  if {[string match spare_*_low [$net getName]]} continue
  if {[load_count $net] > 8} {
    error "[$net getName] drives [load_count $net] loads after the patch"
  }
}

# =============================================================================
# Route the touched nets on Metal2 to Metal5
# =============================================================================

# The grid's TopMetal1 and TopMetal2 stay as released, so the patch keeps
# below them, and a touched net with wire up there stops the stage.
proc wire_layers {wire} {
  set layers {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via ne "NULL"} {
        lappend layers [[$via getTopLayer] getName]
      }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

set touched_nets [dict values $touched]
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set layers [wire_layers $wire]
    if {"TopMetal1" in $layers || "TopMetal2" in $layers} {
      error "touched net [$net getName] has wire on $layers"
    }
    odb::dbWire_destroy $wire
  }
}
set_net_routing -layers Metal2-Metal5 [get_nets [lmap net $touched_nets {$net getName}]]
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_route_drc.rpt -bridge_antennas -verbose 1

set stream [open $report_dir/eco_touched_nets.rpt w]
foreach net [lsort [dict keys $touched]] {
  puts $stream $net
}
close $stream

set stream [open $report_dir/eco_spares_used.rpt w]
foreach name [lsort $used] {
  puts $stream $name
}
close $stream

# =============================================================================
# Final views and extracted timing
# =============================================================================

write_stage 6_finish
write_verilog $build_dir/final.v
file copy -force $build_dir/6_finish.def $build_dir/final.def

kit_cut_resistance
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/final.spef
read_corner_spefs $build_dir/final.spef
report_stage_timing 6_final

set stream [open $report_dir/eco_paths.rpt w]
close $stream
foreach register [list $status_11 $enable_11 $read_12 $core_irq $rdata_0 $rdata_1] {
  stage_report eco_paths_tmp.rpt report_checks -path_delay max -scene slow -to [get_pins "[string map {[ \\[ ] \\]} $register]/D"] -digits 3
  exec cat $report_dir/eco_paths_tmp.rpt >> $report_dir/eco_paths.rpt
}
foreach gate {status_flop enable_flop} {
  set name [[dict get $chosen $gate] getName]
  stage_report eco_paths_tmp.rpt report_checks -path_delay max -scene slow -to [get_pins $name/D] -digits 3
  exec cat $report_dir/eco_paths_tmp.rpt >> $report_dir/eco_paths.rpt
  stage_report eco_paths_tmp.rpt report_checks -path_delay max -scene slow -from [get_pins $name/CLK] -digits 3
  exec cat $report_dir/eco_paths_tmp.rpt >> $report_dir/eco_paths.rpt
}
check_antennas -report_file $report_dir/6_final_antenna.rpt
