# ============================================================================
# top_fastroute.tcl
# Top global-route layers, M8 left without capacity
# ============================================================================

# M8 carries no signal
# With M7 as the top routing layer the global router gives M7 no capacity
# over the lanes, so repeater nets cross lane 0 on M3. The router is given M8
# as its top layer with every M8 track removed, which keeps signals on M2 to
# M7 and leaves M7 usable over the lanes.
#
# With the routed lane's abstract, which blocks M1 to M6 over each lane,
# the east column beside the lanes' line pins overflowed by 525 (M6 and M4
# into the lane edges) at a layer adjustment of 0.25 (run top-09). The
# adjustment is 0.15, which gives the router a seventh more capacity there.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M7 0.15
set_global_routing_layer_adjustment M8 1.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The flow passes GLOBAL_ROUTE_ARGS, with -allow_congestion, to the first
# global_route only. Its later incremental routes (after power recovery)
# would stop on the same congestion (GRT-0116, run top-09), so they are
# given -allow_congestion too.
if {[info commands ::spl_global_route] eq ""} {
  rename ::global_route ::spl_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::spl_global_route {*}$args]
  }
}
