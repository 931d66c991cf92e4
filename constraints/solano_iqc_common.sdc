# =============================================================================
# solano_iqc_common.sdc : top-level ports, derates and budgets
# =============================================================================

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

set sample_inputs   [get_ports {rx*}]
set sample_outputs  [get_ports {bb*}]
set host_inputs     [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                                s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set host_outputs    [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                                s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set scan_inputs     [get_ports {scan_in[*]}]
set scan_outputs    [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Budgets from the mean clock arrival
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set host_outside [at_mean_arrival axi_aclk]

set_input_delay  {*}$core_outside -max 2.6 $sample_inputs
set_input_delay  {*}$core_outside -min 0.1 $sample_inputs
set_output_delay {*}$core_outside -max 2.9 $sample_outputs
set_output_delay {*}$core_outside -min 0.0 $sample_outputs

set_input_delay  {*}$host_outside -max 7.0 $host_inputs
set_input_delay  {*}$host_outside -min 0.1 $host_inputs
set_output_delay {*}$host_outside -max 7.0 $host_outputs
set_output_delay {*}$host_outside -min 0.0 $host_outputs

set_input_delay  {*}$core_outside -max $scan_port_delay $scan_inputs
set_input_delay  {*}$core_outside -min 0.1 $scan_inputs
set_output_delay {*}$core_outside -max $scan_port_delay $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

# -----------------------------------------------------------------------------
# Reset inputs
# -----------------------------------------------------------------------------

# The reset ports are timed from the pin, against the bound below
set_input_delay 0.0 {*}$core_outside [get_ports rst_n]
set_input_delay 0.0 {*}$host_outside [get_ports axi_aresetn]

# The resets arrive with no relation to either clock and pass through a
# two-flop synchronizer, so they get a bound on their wire and no hold check.
set_max_delay $reset_port_delay -ignore_clock_latency -from [get_ports {rst_n axi_aresetn}]

# Asynchronous reset inputs: no hold relation to any clock
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
