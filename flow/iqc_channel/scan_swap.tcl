# =============================================================================
# scan_swap.tcl : every flop becomes a scan flop
# =============================================================================

source flow/iqc_channel/settings.tcl
set read_physical 0
source flow/common/libraries.tcl

read_db $build_dir/1_floorplan.odb
source flow/common/rc.tcl
read_sdc $sdc_file

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Scan enable net
# -----------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# -----------------------------------------------------------------------------
# Flop swap
# -----------------------------------------------------------------------------

# Each plain flop is swapped for its scan twin of the same drive. The scan
# data pin loops back from the flop's own output until the chains are
# stitched after global placement, which keeps the function and adds no load.
set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set swapped 0
set left    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match "sg13g2_sdf*" $master_name]} continue
  if {![dict exists $scan_twin $master_name]} {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match "sg13g2_*lgcp_*" $master_name]} {
      lappend left "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster [dict get $scan_twin $master_name]]

  # The twin has two more pins, so the cell is made anew under its own name
  # and in its own placement group
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }

  if {![dict exists $pins Q]} {
    set q_net [odb::dbNet_create $block "${name}_scan_q"]
    [$inst findITerm Q] connect $q_net
    dict set pins Q $q_net
  }
  [$inst findITerm SCD] connect [dict get $pins Q]
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops swapped"
if {[llength $left]} {
  error "sequential cells without a scan twin: [join [lrange $left 0 19] {, }]"
}

# -----------------------------------------------------------------------------
# Checkpoint
# -----------------------------------------------------------------------------

report_design_area
write_db  $build_dir/2_scan_swap.odb
write_def $build_dir/2_scan_swap.def
