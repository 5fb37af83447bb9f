# ============================================================================
# top_eco_edge_nets.tcl
# Two-pin nets that the route stage ran into a lane get a corner buffer
# ============================================================================

# Sourced by top_eco_round1.tcl in the top's first ECO round, inside its
# incremental global route.
#
# The rounds route every signal net again, but from the guides of the route
# stage unless a net is touched. In run top-32 net4812 runs from a repeater
# 2.1 um west of lane 1 to a gate in the channel north of it. Its guide
# leaves the repeater's column and climbs to M7 in the routing column that
# straddles the lane's west edge; the route stage, the first round without
# a keep-out and the second round each ended with that net shorted against
# the lane's M4 to M6 obstruction (the second round: a stack of vias from M4
# to M7 at x = 37.26 um, 0.16 um inside the lane, under the first round's
# M6 keep-out), whatever the other wires did.
#
# For each net that the route stage's report (SPL_ECO_KEEPOUT_DRC) shows
# shorted against a hardened block, and that has one driver and one load, a
# buffer is put at the corner of the net's bounding box that lies outside
# every block, so that one part runs straight along the block's edge from
# the driver and the other straight out to the load. Both parts are new
# nets, so the round's global route gives them new guides.

set ::spl_edge(clearance) 1.0

set edge_buffers 0
if {![info exists ::env(SPL_ECO_KEEPOUT_DRC)] || $::env(SPL_ECO_KEEPOUT_DRC) eq ""} {
  utl::error FLW 1001 "top_eco_edge_nets: SPL_ECO_KEEPOUT_DRC names no route report"
}
if {![file exists $::env(SPL_ECO_KEEPOUT_DRC)]} {
  utl::error FLW 1002 "top_eco_edge_nets: no route report at $::env(SPL_ECO_KEEPOUT_DRC)"
}
set report [open $::env(SPL_ECO_KEEPOUT_DRC)]
set text   [read $report]
close $report

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clear [expr {round($::spl_edge(clearance) * $dbu)}]

# Block outlines, widened by the clearance
set block_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend block_boxes [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
                              [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
  }
}
proc ::spl_edge_outside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

set done [dict create]
foreach {match inst_name net_name} [regexp -all -inline {srcs: inst:(\S+) net:(\S+)} $text] {
  set inst [$block findInst $inst_name]
  set net  [$block findNet $net_name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock] || [dict exists $done $net_name]} {
    continue
  }
  dict set done $net_name 1
  if {$net eq "NULL"} {
    utl::warn FLW 1003 "top_eco_edge_nets: $net_name of the route report is not in the database"
    continue
  }
  set drivers {}
  set loads   {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $drivers] != 1 || [llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
    utl::warn FLW 1004 "top_eco_edge_nets: $net_name has [llength $drivers] drivers,\
      [llength $loads] loads and [llength [$net getBTerms]] ports, left as it is"
    continue
  }
  lassign [[lindex $drivers 0] getAvgXY] found dx dy
  lassign [[lindex $loads 0] getAvgXY] found lx ly
  set corner {}
  foreach candidate [list [list $dx $ly] [list $lx $dy]] {
    if {[::spl_edge_outside {*}$candidate $block_boxes]} {
      set corner $candidate
      break
    }
  }
  if {$corner eq ""} {
    utl::warn FLW 1005 "top_eco_edge_nets: $net_name has no bounding-box corner outside the blocks, left as it is"
    continue
  }
  incr edge_buffers
  set load_iterm [lindex $loads 0]
  set load_pin   [get_pins [[$load_iterm getInst] getName]/[[$load_iterm getMTerm] getName]]
  lassign $corner cx cy
  insert_buffer -load_pins [list $load_pin] -buffer_cell BUFx4f_ASAP7_75t_R \
    -location [list [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]] \
    -buffer_name eco_edge_buffer_$edge_buffers -net_name eco_edge_net_$edge_buffers
  utl::info FLW 1006 "top_eco_edge_nets: $net_name, shorted against $inst_name, given a buffer at\
    ([format %.2f [expr {double($cx) / $dbu}]], [format %.2f [expr {double($cy) / $dbu}]])"
}
utl::info FLW 1007 "top_eco_edge_nets: $edge_buffers corner buffers"
