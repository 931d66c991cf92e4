# =============================================================================
# place_setup.tcl : threads, layers and barred cells for placement
# =============================================================================

set_thread_count $::env(PLACE_THREADS)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Clock gates only where the RTL puts them; no latches, hold cells or pads
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_dl*}
