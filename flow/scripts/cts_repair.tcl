# ============================================================================
# cts_repair.tcl
# Macro clock pins, constraints and repair after the tree
# ============================================================================

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The leaf of the nearest register can be driven from far away: in run
# lane-05 a register-file clock pin 45 um from its leaf's driver took the
# far end of that leaf to 103 ps of slew at TT. Each pin therefore goes on
# the candidate leaf whose driver stands nearest to the pin.
set block [ord::get_db_block]
set hung_distance 0.0
foreach entry $::spl_macro_clocks {
  lassign $entry macro_name pin_name register_name candidates
  set iterm [[$block findInst $macro_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set leaves [dict create]
  foreach name $candidates {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    dict set leaves [$net getName] $net
  }
  set best     [[[$block findInst $register_name] findITerm CLK] getNet]
  set distance 1e18
  dict for {name net} $leaves {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$d < $distance} {
        set distance $d
        set best     $net
      }
    }
  }
  $iterm connect $best
  set hung_distance [expr {max($hung_distance, $distance)}]
}
utl::info FLW 914 "cts_repair: [llength $::spl_macro_clocks] macro clock pins hung on register leaves,\
  farthest [format %.1f [expr {$hung_distance / [$block getDbUnitsPerMicron]}]] um from the leaf driver"

if {[llength $::spl_block_clocks] > 0} {
  source $::env(SPL_ROOT)/flow/scripts/lane_trunk.tcl
}

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean register arrival, which exists only
# once the tree is built, so the flow's SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(SPL_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(SPL_ROOT)/flow/scripts/port_leaves.tcl

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Scan chains by clock leaf
if {[info exists ::env(SPL_SCAN_LEAF_ORDER)] && $::env(SPL_SCAN_LEAF_ORDER)} {
  source $::env(SPL_ROOT)/flow/scripts/scan_leaf_order.tcl
}

set repair_args {}
if {[info exists ::env(SPL_REPAIR_ARGS)]} {
  set repair_args $::env(SPL_REPAIR_ARGS)
}
repair_timing_helper {*}$repair_args
detailed_placement
check_placement -verbose
global_connect
