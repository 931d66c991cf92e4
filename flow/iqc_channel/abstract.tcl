# =============================================================================
# abstract.tcl : partition LEF and timing view of one corner
# =============================================================================

source flow/iqc_channel/settings.tcl
set read_physical 0
source flow/common/libraries.tcl

set abstract_dir $build_dir/abstract
set source_db    [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "6_placed"}]
file mkdir $abstract_dir

read_db $build_dir/$source_db.odb
source flow/common/rc.tcl

# One corner per session: with several loaded, a fast view would take the
# slow clock-to-output. The SDC names no library, so each corner reads it.
read_sdc $sdc_file
estimate_parasitics -placement

write_timing_model -library_name iqc_channel_$corner $abstract_dir/iqc_channel_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/iqc_channel.lef
  write_verilog $abstract_dir/iqc_channel.v
}
