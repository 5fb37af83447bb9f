# ============================================================================
# top_detail_route.tcl
# Detailed-route layers of the top, M2 to M7
# ============================================================================

# The global router was given M8 as its top layer with no tracks
# (top_fastroute.tcl), so the detailed router is held to M7 here.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M7 -clock $::env(MIN_ROUTING_LAYER)-M7
