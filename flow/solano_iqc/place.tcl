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

# The placer weights nets by timing but leaves the netlist alone: its own
# repairs strung chains of buffers along the reset and the partitions'
# long nets, where repair after placement builds trees.
global_placement -timing_driven -density [place_density] -skip_initial_place -keep_resize_below_overflow 0

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap

# Repair puts new buffers on the straight line of a net, and fanout trees
# put them at the middle of their sinks. Over a partition there are no rows,
# so legalization moves such buffers up to a millimetre.
detailed_placement
optimize_mirroring
check_placement -verbose

write_stage 3_place

# =============================================================================
# Placed timing
# =============================================================================

source [file dirname [info script]]/timing.tcl
