# ============================================================================
# top_fastroute.tcl
# Top global-route layers and lane obstructions
# ============================================================================

# Layers
# With the routed lane's abstract, which blocks M1 to M6 over each lane,
# the east column beside the lanes' line pins overflowed by 525 (M6 and M4
# into the lane edges) at a layer adjustment of 0.25 (run top-09). The
# adjustment is 0.15, which gives the router a seventh more capacity there.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Blocks routed over
# The global router copies a block's obstructions on the layer below its top
# routing layer onto the top layer, and halves the layer above a block's
# highest obstruction, which left M7 without capacity over the lanes. Blocks
# whose obstructions reach the layer below the top one are shown to the
# router as CORE masters while it routes, and are blocks again after.
set top_level [[[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set ::spl_routed_over {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} {
      continue
    }
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] == $top_level - 1} {
        lappend ::spl_routed_over [list $master [$master getType]]
        break
      }
    }
  }
}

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
    foreach entry $::spl_routed_over {
      [lindex $entry 0] setType CORE
    }
    try {
      uplevel 1 [list ::spl_global_route {*}$args]
    } finally {
      foreach entry $::spl_routed_over {
        [lindex $entry 0] setType [lindex $entry 1]
      }
    }
  }
}
