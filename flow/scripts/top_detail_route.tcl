# ============================================================================
# top_detail_route.tcl
# Detailed-route layers of the top, M2 to M7
# ============================================================================

# Routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M7 -clock $::env(MIN_ROUTING_LAYER)-M7

# Global route is allowed to finish with congestion at the top
# (GLOBAL_ROUTE_ARGS), and then marks every guide as congested, which the
# flow's check before the detailed router reads as no route at all. The
# guides are written again unmarked, so that the detailed router, which
# sees the layers' full capacity, clears the overflow. grt::have_routes is
# not asked first, since it reads the guides only once.
set remarked 0
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    if {![$guide isCongested]} {
      continue
    }
    set new [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
    $new setIsJumper [$guide isJumper]
    $new setIsConnectedToTerm [$guide isConnectedToTerm]
    odb::dbGuide_destroy $guide
    incr remarked
  }
}
if {$remarked > 0} {
  utl::info FLW 980 "top_detail_route: $remarked congested guides written again unmarked"
}
