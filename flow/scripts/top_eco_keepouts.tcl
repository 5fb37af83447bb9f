# ============================================================================
# top_eco_keepouts.tcl
# Lane-edge keep-outs where the previous route met a lane's edge
# ============================================================================

# Sourced by top_eco_round1.tcl in the top's first ECO round, inside its
# incremental global route. The route stage of run top-32 ended
# with one short on M6 between net4812 and lane 1's obstruction at the
# lane's west edge (a repeater 2.3 um west of the lane drives a net north
# along the edge), and the first round, which destroys and draws every wire
# again, put the same short on the same net, 1.2 um further south, which
# stopped the closure at the round's route check. Rerouting that net alone
# beside an obstruction stopped on a pin without an access point (DRT-1231)
# on an untouched net, after two iterations of 12 minutes.
#
# For each violation of the previous route (SPL_ECO_KEEPOUT_DRC, the
# router's report) between a net and a hardened block, the violation's
# layer is obstructed for this round's route in a strip 1.3 um wide outside
# the block edge nearest the violation, 15 um along it on either side. The
# strips stay in the database as routing obstructions, which draw no shape,
# so later rounds keep clear of them too.

set keepouts 0
if {[info exists ::env(SPL_ECO_KEEPOUT_DRC)] && $::env(SPL_ECO_KEEPOUT_DRC) ne ""} {
  set report [open $::env(SPL_ECO_KEEPOUT_DRC)]
  set text   [read $report]
  close $report
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set width [expr {round(1.3 * $dbu)}]
  set reach [expr {round(15.0 * $dbu)}]
  foreach {match inst_name net_name x0 y0 x1 y1 layer_name} [regexp -all -inline \
      {srcs: inst:(\S+) net:(\S+)\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    set inst  [$block findInst $inst_name]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$inst eq "NULL" || $layer eq "NULL" || ![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set vx0 [expr {round($x0 * $dbu)}]
    set vy0 [expr {round($y0 * $dbu)}]
    set vx1 [expr {round($x1 * $dbu)}]
    set vy1 [expr {round($y1 * $dbu)}]
    set gaps [list [expr {abs($vx0 - [$box xMin])}] west [expr {abs([$box xMax] - $vx1)}] east \
                   [expr {abs($vy0 - [$box yMin])}] south [expr {abs([$box yMax] - $vy1)}] north]
    switch [lindex [lsort -integer -stride 2 -index 0 $gaps] 1] {
      west  { set area [list [expr {[$box xMin] - $width}] [expr {$vy0 - $reach}] [$box xMin] [expr {$vy1 + $reach}]] }
      east  { set area [list [$box xMax] [expr {$vy0 - $reach}] [expr {[$box xMax] + $width}] [expr {$vy1 + $reach}]] }
      south { set area [list [expr {$vx0 - $reach}] [expr {[$box yMin] - $width}] [expr {$vx1 + $reach}] [$box yMin]] }
      north { set area [list [expr {$vx0 - $reach}] [$box yMax] [expr {$vx1 + $reach}] [expr {[$box yMax] + $width}]] }
    }
    odb::dbObstruction_create $block $layer {*}$area
    incr keepouts
    utl::info FLW 992 "top_eco_keepouts: $layer_name kept clear beside $inst_name at ($x0, $y0),\
      where $net_name met its edge"
  }
}
utl::info FLW 991 "top_eco_keepouts: $keepouts lane-edge keep-outs"
