# =============================================================================
# solano_iqc_shift.sdc : top-level constraints, scan shift
# =============================================================================

create_clock -name clk -period 40.000 [get_ports clk]

# In shift the register clock has the core clock's waveform
create_generated_clock -name axi_aclk -source [get_ports clk] -divide_by 1 [get_ports axi_aclk]

set_clock_uncertainty -setup 0.200 [get_clocks {clk axi_aclk}]
set_clock_uncertainty -hold  0.050 [get_clocks {clk axi_aclk}]

# The two clock ports may be skewed by up to 0.2 ns either way at the
# block's pins (integration notes, section 3), so paths between the
# clocks carry that skew on top of their own uncertainty.
set_clock_uncertainty -setup 0.400 -from [get_clocks clk] -to [get_clocks axi_aclk]
set_clock_uncertainty -setup 0.400 -from [get_clocks axi_aclk] -to [get_clocks clk]
set_clock_uncertainty -hold  0.250 -from [get_clocks clk] -to [get_clocks axi_aclk]
set_clock_uncertainty -hold  0.250 -from [get_clocks axi_aclk] -to [get_clocks clk]

# Shift mode: scan test on
set_case_analysis 1 [get_ports test_mode]

# In test mode the synchronizers are bypassed, so the reset ports reach
# every flop's reset pin directly and need the longer bound.
set scan_port_delay  8.0
set reset_port_delay 20.0

source constraints/solano_iqc_common.sdc

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

# The tester moves scan_en within the scan inputs' window after the test
# clock's edge (integration notes, section 7), so its tree is timed at the
# shift clock with both values: shifting and capture.
set_input_delay {*}$core_outside -max $scan_port_delay [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.1 [get_ports scan_en]
