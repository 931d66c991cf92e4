# =============================================================================
# place.tcl : timed placement, repair and placed timing reports
# =============================================================================

source [file dirname [info script]]/setup.tcl

read_stage 3_2_scan_stitch
set_thread_count $threads
set_routing_layers -signal Metal2-TopMetal1
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate*}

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
