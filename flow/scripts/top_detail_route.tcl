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
# A guide is written again with another box or congestion mark; its layers
# and its jumper and terminal flags are kept.
proc spl_replace_guide {net guide box congested} {
  set new [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] $box $congested]
  $new setIsJumper [$guide isJumper]
  $new setIsConnectedToTerm [$guide isConnectedToTerm]
  odb::dbGuide_destroy $guide
}

set remarked 0
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    if {![$guide isCongested]} {
      continue
    }
    spl_replace_guide $net $guide [$guide getBox] 0
    incr remarked
  }
}
if {$remarked > 0} {
  utl::info FLW 980 "top_detail_route: $remarked congested guides written again unmarked"
}

# Guides at the lanes' edge pins
# The global router takes a lane for a standard cell (top_fastroute.tcl)
# and then stacks vias from a lane pin on M4 up to M7 inside the routing
# cell that holds the pin, which straddles the lane edge with 54 nm outside
# the lane's M1 to M6 obstruction. In a trial on the placed top, the
# detailed router of the lane-pin nets alone ended at 3 M6 spacing and
# short violations there, against 0 with the lanes routed as blocks (run
# top-25 ended at 15 such violations on M4 and M6). Each guide of a
# lane-pin net that crosses the lane edge beside the pin is widened by one
# routing cell away from the lane, so the stack fits outside it.
proc spl_widen_edge_guides {} {
  set block [ord::get_db_block]
  set widened 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set ibox [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pbox [$iterm getBBox]
      if {[$pbox xMin] == [$ibox xMin]} {
        set edge [$ibox xMin]
        set dir -1
      } elseif {[$pbox xMax] == [$ibox xMax]} {
        set edge [$ibox xMax]
        set dir 1
      } else {
        continue
      }
      set guides [$net getGuides]
      if {[llength $guides] == 0} {
        continue
      }
      # Every guide is at least one routing cell in each direction.
      set cell {}
      foreach guide $guides {
        set box [$guide getBox]
        foreach size [list [$box dx] [$box dy]] {
          if {$cell eq "" || $size < $cell} {
            set cell $size
          }
        }
      }
      foreach guide $guides {
        set box [$guide getBox]
        if {[$box xMin] >= $edge || [$box xMax] <= $edge
            || [$box yMax] < [$pbox yMin] || [$box yMin] > [$pbox yMax]} {
          continue
        }
        if {$dir < 0} {
          set new [odb::new_Rect [expr {[$box xMin] - $cell}] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          set new [odb::new_Rect [$box xMin] [$box yMin] [expr {[$box xMax] + $cell}] [$box yMax]]
        }
        spl_replace_guide $net $guide $new [$guide isCongested]
        incr widened
      }
    }
  }
  utl::info FLW 981 "top_detail_route: $widened guides at lane edge pins widened"
}
spl_widen_edge_guides
