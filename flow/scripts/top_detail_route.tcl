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

# Guides at the lanes' edges
# The global router takes a lane for a standard cell (top_fastroute.tcl),
# so its routing cells straddle the lane edge with 54 nm outside the lane's
# M1 to M6 obstruction. It stacks vias from a lane pin on M4 up to M7 in
# the routing cell that holds the pin, and it leaves wires of other nets on
# M1 to M6 in the cells along the edge. In a trial on the placed top, the
# detailed router of the lane-pin nets alone ended at 3 M6 spacing and
# short violations at the pins, against 0 with the lanes routed as blocks
# (run top-25 ended at 15 such violations on M4 and M6), and run top-29,
# with only the pins' guides widened, ended at 4 M6 spacing violations on
# two other nets in the cells along a lane's west edge. Run top-30, with
# the guides on the lane's layers widened too, ended at 4 of the same kind:
# on the net read, an M6 wire inside its M7 guide of the straddling column
# to a via up to the one M7 track of that column outside the lane, whose
# pad on M6 ended 5 nm from the lane's obstruction. Each guide of a
# lane-pin net that crosses the lane edge beside the pin, and each guide
# on a lane's obstructed layers or on M7 that crosses a lane edge, is
# widened by one routing cell away from the lane, so the route fits
# outside it.
proc spl_widen_edge_guides {} {
  set block [ord::get_db_block]
  set top_level [[[[ord::get_db] getTech] findLayer M7] getRoutingLevel]

  # Block edge pins of each net: edge, side and pin span
  # Lanes: blocks obstructed up to the layer below M7, with their layers
  array set pins {}
  set lanes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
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
        lappend pins([$net getId]) [list [$ibox xMin] -1 [$pbox yMin] [$pbox yMax]]
      } elseif {[$pbox xMax] == [$ibox xMax]} {
        lappend pins([$net getId]) [list [$ibox xMax] 1 [$pbox yMin] [$pbox yMax]]
      }
    }
    set levels {}
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
        lappend levels [$layer getRoutingLevel]
      }
    }
    if {[expr {$top_level - 1}] in $levels} {
      lappend lanes [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax] [lsort -unique -integer $levels]]
    }
  }

  set at_pins 0
  set at_edges 0
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ne "SIGNAL" && $type ne "CLOCK"} {
      continue
    }
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      continue
    }
    set edge_pins {}
    if {[info exists pins([$net getId])]} {
      set edge_pins $pins([$net getId])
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
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set west 0
      set east 0
      set south 0
      set north 0
      set pin 0
      foreach entry $edge_pins {
        lassign $entry edge dir low high
        if {$x0 < $edge && $x1 > $edge && $y1 >= $low && $y0 <= $high} {
          if {$dir < 0} {
            set west 1
          } else {
            set east 1
          }
          set pin 1
        }
      }
      set level [[$guide getLayer] getRoutingLevel]
      foreach lane $lanes {
        lassign $lane lx0 ly0 lx1 ly1 levels
        if {$level ni $levels && $level != $top_level} {
          continue
        }
        if {$y0 < $ly1 && $y1 > $ly0} {
          if {$x0 < $lx0 && $x1 > $lx0} {
            set west 1
          }
          if {$x0 < $lx1 && $x1 > $lx1} {
            set east 1
          }
        }
        if {$x0 < $lx1 && $x1 > $lx0} {
          if {$y0 < $ly0 && $y1 > $ly0} {
            set south 1
          }
          if {$y0 < $ly1 && $y1 > $ly1} {
            set north 1
          }
        }
      }
      if {$west + $east + $south + $north == 0} {
        continue
      }
      set new [odb::new_Rect [expr {$x0 - $west * $cell}] [expr {$y0 - $south * $cell}] \
                             [expr {$x1 + $east * $cell}] [expr {$y1 + $north * $cell}]]
      spl_replace_guide $net $guide $new [$guide isCongested]
      if {$pin} {
        incr at_pins
      } else {
        incr at_edges
      }
    }
  }
  utl::info FLW 981 "top_detail_route: $at_pins guides at lane edge pins and $at_edges at lane edges widened"
}
spl_widen_edge_guides
