# =============================================================================
# iqc_channel.toml : sign-off configuration of the channel partition
# =============================================================================

include = "signoff/iqc_channel.limits.toml"
design  = "designs/iqc_channel.json"

[files]
synth = "build/synth/iqc_channel/iqc_channel.v"
def   = "build/iqc_channel/final.def"
gds   = "build/iqc_channel/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/iqc_channel_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iqc_channel_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets: 3.4 ns of each 6.2 ns path lies outside the partition
# -----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
input_ns  = [0.1, 3.4]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_4"
load_ff   = 30

# Scan enable in shift takes the scan ports' share
[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [0.1, 12.0]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The bank model takes the preloaded sums of the saturation tests
[[macro]]
name  = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/iqc_bank_sram_model.sv"]

# -----------------------------------------------------------------------------
# Scan and test
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition's clock gates take scan_en as their test enable, so test_mode is a port of the uniform interface only"

# The partition holds no reset synchronizer: rst_n is timed against clk
# here, and the top's own run checks the chain that drives it.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset arrives from the top's two-flop synchronizer, released on clk"

# -----------------------------------------------------------------------------
# Status
# -----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["sts_lanes*"]
reason = "sts_lanes reports the lane count, a parameter of the RTL"

# Power and IR take their activity from the peak run, over its three sets
# of full-scale samples in every cycle: all 16 lanes accumulating, a gain
# change and a new committed set every 64 samples, and the block drains
# into the four banks.
[power]
mode     = "func"
workload = "test=peak"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"
