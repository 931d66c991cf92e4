# =============================================================================
# place.tcl : timed placement, repair and placed timing reports
# =============================================================================

source [file dirname [info script]]/setup.tcl

read_stage 3_2_scan_stitch
source flow/common/place_setup.tcl

# The top routes up to TopMetal1.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# =============================================================================
# Placement
# =============================================================================

global_placement -timing_driven -density [place_density] -skip_initial_place

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

write_stage 3_place

# =============================================================================
# Placed timing
# =============================================================================

source [file dirname [info script]]/timing.tcl
