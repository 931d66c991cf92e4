# =============================================================================
# solano_iqc_eco.toml : sign-off configuration of the top's revision 2
# =============================================================================

include  = "signoff/solano_iqc.limits.toml"
name     = "solano_iqc_eco"
design   = "designs/solano_iqc_eco.json"
patience = 4

# axi_aclk is clk divided by 2 with rising edges aligned
related_clocks = [["clk", "axi_aclk"]]

# The patched copy of the RTL and its netlist (make eco-source)
[files]
synth = "build/synth/solano_iqc_eco/solano_iqc.v"
def   = "build/solano_iqc_eco/final.def"
gds   = "build/solano_iqc_eco/final.gds"

# -----------------------------------------------------------------------------
# Metal-only change on release 1.2's routed top
# -----------------------------------------------------------------------------

# The revision takes spare cells that are already placed and wires them in
# on Metal1 to Metal5. The grid's layers stay as they were.
[frozen]
start  = "build/solano_iqc/final.def"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal2", "TopVia2", "TopMetal1", "TopVia1"]
reason = "revision 2 changes wiring only, so the base masks and the grid stay as released"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/solano_iqc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/solano_iqc_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets in the modes that the specification leaves open
# -----------------------------------------------------------------------------

# Scan ports in function mode carry no data
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.1, 0.5]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.5]

# Functional ports in shift keep their functional budgets
[[timing.port]]
name     = "rx*"
modes    = ["shift"]
input_ns = [0.1, 2.6]

[[timing.port]]
name      = "bb*"
modes     = ["shift"]
output_ns = [0.0, 2.9]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.1, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 7.0]

# Scan enable in shift: the scan inputs' window (integration notes, section 7)
[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [0.1, 8.0]

# -----------------------------------------------------------------------------
# Macros and the hardened partition
# -----------------------------------------------------------------------------

# The bank model takes the preloaded sums of the saturation tests
[[macro]]
name  = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["build/eco/src/tb/iqc_bank_sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "iqc_channel"
lef  = "build/iqc_channel/abstract/iqc_channel.lef"
gds  = "build/iqc_channel/final.gds"
lib  = { slow = "build/iqc_channel/abstract/iqc_channel_slow.lib", typical = "build/iqc_channel/abstract/iqc_channel_typ.lib", fast = "build/iqc_channel/abstract/iqc_channel_fast.lib" }

# -----------------------------------------------------------------------------
# Scan, test and resets
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers sit on 4-byte boundaries, so the byte offset of an address is not decoded (interface, section 3)"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_aresetn"]
modes  = ["func"]
reason = "each reset passes its own clock's two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_aresetn"]
modes  = ["shift"]
reason = "in test mode the synchronizers are bypassed and the resets are held by the tester"

[[crossing]]
scheme = "static"
from   = ["u_channel0.sts_lanes"]
reason = "the partition ties sts_lanes to its lane count, so its view gives the pins no timing arc; the INFO register reads channel 0's copy"

# -----------------------------------------------------------------------------
# Power: five TopMetal2 taps per rail at the die edge
# -----------------------------------------------------------------------------

# Activity from the workload run, over the solver's round after the first
# set. All four channels stream a sample in every cycle there, and the run
# fails if a channel misses one or the solver reads idle.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"

# Tap centres as the grid script reports them (2_pdn_taps.rpt), at sixths
# of the die's width, 2,483.04 um; the north straps follow its height,
# 2,978.64 um.
sources.VDD = [["TopMetal2", 413.84, 2968.64], ["TopMetal2", 1241.52, 2968.64], ["TopMetal2", 2069.20, 2968.64],
               ["TopMetal2", 827.68, 26.00], ["TopMetal2", 1655.36, 26.00]]
sources.VSS = [["TopMetal2", 827.68, 2952.64], ["TopMetal2", 1655.36, 2952.64],
               ["TopMetal2", 413.84, 10.00], ["TopMetal2", 1241.52, 10.00], ["TopMetal2", 2069.20, 10.00]]
