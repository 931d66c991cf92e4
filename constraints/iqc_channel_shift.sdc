# =============================================================================
# iqc_channel_shift.sdc : partition constraints, scan shift
# =============================================================================

create_clock -name clk -period 40.000 [get_ports clk]
set_clock_uncertainty -setup 0.200 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]

# Shift mode: scan test on
set_case_analysis 1 [get_ports test_mode]

# Shift mode: every flop shifts
set_case_analysis 1 [get_ports scan_en]

set scan_port_delay 12.0

source constraints/iqc_channel_common.sdc
