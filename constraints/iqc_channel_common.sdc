# =============================================================================
# iqc_channel_common.sdc : partition ports, derates and budgets
# =============================================================================
#
# Port budgets split each path between the top level and the partition. The
# partition side is what is left of 6.4 ns after the top side and 0.2 ns of
# uncertainty.
#
#   Ports            Top side  Partition side  Top side needs (estimate)
#   in_* (west)      3.4 ns    2.8 ns          0.6 ns: register in the 30 um margin
#   out_* (east)     3.4 ns    2.8 ns          0.7 ns: register in the 30 um margin
#   north ports      3.4 ns    2.8 ns          up to 3.2 ns: north band, 2.3 mm away
#   scan (shift)     12.0 ns   27.8 ns         8.0 ns outside the chip, then the band
#
# The sample ports take the north budget too, as their registers sit at
# the pins on both sides. Minimum delays assume the fastest top register
# beside the pins.

# -----------------------------------------------------------------------------
# Drive, load and derates
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Port groups
# -----------------------------------------------------------------------------

set west_inputs   [get_ports {in_valid in_i[*] in_q[*] in_gain[*]}]
set east_outputs  [get_ports {out_valid out_i[*] out_q[*] out_gain[*]}]
set north_inputs  [get_ports {rst_n test_mode scan_en cfg_* coef_* snap_req snap_term snap_gain[*] snap_index[*] snap_decay}]
set north_outputs [get_ports {snap_valid snap_last snap_data[*] sts_*}]
set scan_inputs   [get_ports {scan_in[*]}]
set scan_outputs  [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Budgets from the mean clock arrival
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 3.4 $west_inputs
set_input_delay  {*}$outside -min 0.1 $west_inputs
set_output_delay {*}$outside -max 3.4 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

set_input_delay  {*}$outside -max 3.4 $north_inputs
set_input_delay  {*}$outside -min 0.1 $north_inputs
set_output_delay {*}$outside -max 3.4 $north_outputs
set_output_delay {*}$outside -min 0.0 $north_outputs

set_input_delay  {*}$outside -max $scan_port_delay $scan_inputs
set_input_delay  {*}$outside -min 0.1 $scan_inputs
set_output_delay {*}$outside -max $scan_port_delay $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# -----------------------------------------------------------------------------
# SRAM clock before the tree
# -----------------------------------------------------------------------------

# The tree takes each bank's clock 0.3 to 0.5 ns early, which the read path
# from the macro to its capture register relies on. Until the tree exists the
# macro clock pins are given that lead as ideal latency.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -0.4 [get_pins -hierarchical */A_CLK]
}
