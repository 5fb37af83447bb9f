# ============================================================================
# top_eco_edge_mend.tcl
# Detailed-route violations against a lane's edge, routed again
# ============================================================================

# Run by top-eco-run after an ECO round whose detailed route left
# violations (SPL_MEND_DRC, the router's report). The route stage of run
# top-32 and its first ECO round each ended with one short on M6 between
# net4812 and lane 1's obstruction at the lane's west edge: a repeater
# 2.3 um west of the lane drove a net north along the edge, and the router
# set an M6 shape 0.25 um into the lane however its guides were widened
# (top_detail_route.tcl).
#
# Each violation whose sources are a net and a hardened block is mended:
# the net loses its wires, the violation's layer is obstructed for the
# route in a strip 1.3 um wide just outside the block edge that the
# violation touches, 15 um beyond it on either side, and the detailed
# router routes the design again with the other wires in place. The strips
# are then removed. Any other violation is left for the check that follows.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(SPL_MEND_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set strip [expr {round(1.3 * $dbu)}]
set reach [expr {round(15.0 * $dbu)}]

set report [open $::env(SPL_MEND_DRC)]
set text   [read $report]
close $report

set strips {}
set nets   [dict create]
foreach {match inst_name net_name x0 y0 x1 y1 layer_name} [regexp -all -inline \
    {srcs: inst:(\S+) net:(\S+)\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
  set inst  [$block findInst $inst_name]
  set net   [$block findNet $net_name]
  set layer [$tech findLayer $layer_name]
  if {$inst eq "NULL" || $net eq "NULL" || $layer eq "NULL" || ![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set vx0 [expr {round($x0 * $dbu)}]
  set vy0 [expr {round($y0 * $dbu)}]
  set vx1 [expr {round($x1 * $dbu)}]
  set vy1 [expr {round($y1 * $dbu)}]
  # The block edge nearest the violation, and a strip outside it
  set gaps [list [expr {abs($vx0 - [$box xMin])}] west [expr {abs([$box xMax] - $vx1)}] east \
                 [expr {abs($vy0 - [$box yMin])}] south [expr {abs([$box yMax] - $vy1)}] north]
  switch [lindex [lsort -integer -stride 2 -index 0 $gaps] 1] {
    west  { set area [list [expr {[$box xMin] - $strip}] [expr {$vy0 - $reach}] [$box xMin] [expr {$vy1 + $reach}]] }
    east  { set area [list [$box xMax] [expr {$vy0 - $reach}] [expr {[$box xMax] + $strip}] [expr {$vy1 + $reach}]] }
    south { set area [list [expr {$vx0 - $reach}] [expr {[$box yMin] - $strip}] [expr {$vx1 + $reach}] [$box yMin]] }
    north { set area [list [expr {$vx0 - $reach}] [$box yMax] [expr {$vx1 + $reach}] [expr {[$box yMax] + $strip}]] }
  }
  lappend strips [odb::dbObstruction_create $block $layer {*}$area]
  dict set nets $net_name $net
  utl::info FLW 997 "top_eco_edge_mend: $net_name against $inst_name on $layer_name at ($x0, $y0),\
    routed again beside a strip of [format %.1f [expr {$strip / double($dbu)}]] um"
}

if {[dict size $nets] == 0} {
  utl::info FLW 998 "top_eco_edge_mend: no violation between a net and a block, nothing mended"
  exit
}

dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

source $::env(SPL_ROOT)/flow/scripts/top_fastroute.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M7 -clock $::env(MIN_ROUTING_LAYER)-M7
detailed_route -output_drc $::env(SPL_MEND_DRC) -droute_end_iter 64 -verbose 1

foreach obstruction $strips {
  odb::dbObstruction_destroy $obstruction
}
orfs_write_db $::env(SPL_MEND_DB)
utl::info FLW 999 "top_eco_edge_mend: [dict size $nets] nets routed again"
