# =============================================================================
# write_netlist.tcl : Verilog netlist of a layout checkpoint
# =============================================================================

read_db $::env(DATABASE)
write_verilog $::env(NETLIST_OUT)
