# =============================================================================
# handoff_netlist.tcl : routed netlist without physical-only cells
# =============================================================================

set level    $::env(LEVEL)
set database $::env(DATABASE)
set output   $::env(OUTPUT)

set_thread_count 4

read_db $database
set block [ord::get_db_block]

# Fill, decap and tap cells have no signal pin and no timing view, so they
# are left out. Antenna diodes have a pin and stay in, as they load nets.
set physical {}
set counts   {}
foreach inst [$block getInsts] {
  dict incr counts [$inst getMaster]
}
dict for {master count} $counts {
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {$signals == 0} {
    lappend physical [$master getName]
    puts [format "left out  %-28s %8d instances" [$master getName] $count]
  }
}

write_verilog -remove_cells $physical $output

set scan_flops 0
dict for {master count} $counts {
  if {[string match sg13g2_sdf* [$master getName]]} {
    incr scan_flops $count
  }
}
puts [format "netlist of %s: %d instances less %d physical-only masters, %d scan flops" \
  $level [llength [$block getInsts]] [llength $physical] $scan_flops]
if {$scan_flops == 0} {
  puts "FAIL  $level netlist holds no scan flop"
  exit 1
}
