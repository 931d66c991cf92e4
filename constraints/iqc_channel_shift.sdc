# =============================================================================
# iqc_channel_shift.sdc : partition constraints, scan shift
# =============================================================================

create_clock -name clk -period 40.000 [get_ports clk]
set_clock_uncertainty -setup 0.200 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]

# Shift mode: scan test on
set_case_analysis 1 [get_ports test_mode]

set scan_port_delay 12.0

source constraints/iqc_channel_common.sdc

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

# The top's share of scan_en is that of the scan inputs: the tester's
# window and the top's tree. Both values are timed at the shift clock.
set_input_delay {*}$outside -max $scan_port_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0.1 [get_ports scan_en]
