# =============================================================================
# iqc_channel_func.sdc : partition constraints, functional mode
# =============================================================================

create_clock -name clk -period 6.400 [get_ports clk]
set_clock_uncertainty -setup 0.200 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]

# Functional mode: scan test off
set_case_analysis 0 [get_ports test_mode]

# Functional mode: no shift
set_case_analysis 0 [get_ports scan_en]

# Scan ports carry no data in this mode; they take the north budget.
set scan_port_delay 3.4

source constraints/iqc_channel_common.sdc
