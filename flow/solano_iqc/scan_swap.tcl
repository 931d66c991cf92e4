# =============================================================================
# scan_swap.tcl : every top flop becomes its scan twin
# =============================================================================

source [file dirname [info script]]/setup.tcl

read_stage 1_floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

# The twin has two more pins, so the master can't be swapped in place: a new
# instance takes over the nets, the group and the name.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set name  [$inst getName]
  set group [$inst getGroup]
  set twin  [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

set flops 0
foreach inst [$block getInsts] {
  if {[is_flop $inst] && [$inst findITerm SCD] eq "NULL"} {
    incr flops
  }
}
puts "scan swap: $swapped flops swapped, $flops left without scan"
if {$flops > 0} {
  error "$flops flops have no scan twin"
}

write_stage 1_2_scan_swap
