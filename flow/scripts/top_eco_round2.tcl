# ============================================================================
# top_eco_round2.tcl
# The patch of the top's second ECO round
# ============================================================================

# Sourced by eco.tcl (SPL_ECO_PATCH_TCL) in the second round, inside its
# incremental global route: late port-register leaves first
# (top_eco_late_ports.tcl), then the lane-edge keep-outs of the first round.

source $::env(SPL_ROOT)/flow/scripts/top_eco_late_ports.tcl

# Where the first round's route met a lane's edge and was mended
# (top_eco_edge_mend.tcl, message FLW-0997 in SPL_ECO_KEEPOUT_LOG), the
# same strip of the same layer is obstructed for this round's route, which
# destroys and draws every wire again and would otherwise meet the edge at
# the same place: the route stage and the first round of run top-32 put the
# same M6 short on net4812 at lane 1's west edge. The strips stay in the
# database as routing obstructions; they draw no shape.
set keepouts 0
if {[info exists ::env(SPL_ECO_KEEPOUT_LOG)] && [file exists $::env(SPL_ECO_KEEPOUT_LOG)]} {
  set log  [open $::env(SPL_ECO_KEEPOUT_LOG)]
  set text [read $log]
  close $log
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  foreach {match net_name inst_name layer_name x y} [regexp -all -inline \
      {FLW-0997\] top_eco_edge_mend: (\S+) against (\S+) on (\S+) at \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set inst  [$block findInst $inst_name]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$inst eq "NULL" || $layer eq "NULL"} {
      continue
    }
    # The mend's strip: 1.3 um outside the nearest block edge, 15 um on
    # either side of the violation along it
    set box  [$inst getBBox]
    set px   [expr {round($x * $dbu)}]
    set py   [expr {round($y * $dbu)}]
    set w    [expr {round(1.3 * $dbu)}]
    set r    [expr {round(15.0 * $dbu)}]
    set side [lindex [lsort -integer -stride 2 -index 0 [list [expr {abs($px - [$box xMin])}] west \
               [expr {abs([$box xMax] - $px)}] east [expr {abs($py - [$box yMin])}] south \
               [expr {abs([$box yMax] - $py)}] north]] 1]
    set area [dict get [dict create \
      west  [list [expr {[$box xMin] - $w}] [expr {$py - $r}] [$box xMin] [expr {$py + $r}]] \
      east  [list [$box xMax] [expr {$py - $r}] [expr {[$box xMax] + $w}] [expr {$py + $r}]] \
      south [list [expr {$px - $r}] [expr {[$box yMin] - $w}] [expr {$px + $r}] [$box yMin]] \
      north [list [expr {$px - $r}] [$box yMax] [expr {$px + $r}] [expr {[$box yMax] + $w}]]] $side]
    odb::dbObstruction_create $block $layer {*}$area
    incr keepouts
    utl::info FLW 992 "top_eco_round2: $layer_name kept clear beside $inst_name at ($x, $y), where $net_name met its edge"
  }
}
utl::info FLW 991 "top_eco_round2: $keepouts lane-edge keep-outs"
