# =============================================================================
# synth.tcl : gatesyn synthesis of one level
# =============================================================================
#
# gatesyn tools/synth.tcl TOP SDC FILELIST OUTDIR [BLACKBOX ..]

lassign $argv top sdc file_list out_dir
set black_boxes [lrange $argv 4 end]
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(SYNTH_THREADS)

# Libraries: slow corner first, SRAM last
set sram $::env(SRAM_DIR)
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $sram/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# Scan flops come in after the floorplan; pads, probes and spare clock gates never
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*}
# One tie cell per constant port, so that no port shares a tie net with a macro pin
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI} -per_port

# Registers as written, for the RTL check and the equivalence proof
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend sources $line
}
close $list_file
foreach box $black_boxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources
link_design $top

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort medium -goal balanced

# Results
file mkdir $out_dir
write_netlist $out_dir/$top.v
report_results
