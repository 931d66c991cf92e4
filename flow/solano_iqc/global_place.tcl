# =============================================================================
# global_place.tcl : first global placement, for scan stitching
# =============================================================================

source [file dirname [info script]]/setup.tcl

read_stage 2_pdn
source flow/common/place_setup.tcl
source [file dirname [info script]]/rows.tcl

# The top routes up to TopMetal1.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Synthesis buffers go, so that repair buffers the placed wires afresh.
remove_buffers

# Wire length alone is enough to order the chains by location; the timed
# placement follows once they are stitched.
set margin_blockages [block_margins]
global_placement -density [place_density] -skip_io
unblock_margins $margin_blockages

write_stage 3_1_global_place
