# ============================================================================
# cts_repair.tcl
# Macro clock pins, constraints and repair after the tree
# ============================================================================

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach entry $::spl_macro_clocks {
  lassign $entry macro_name pin_name register_name
  set register [$block findInst $register_name]
  set leaf     [[$register findITerm CLK] getNet]
  [[$block findInst $macro_name] findITerm $pin_name] connect $leaf
}
utl::info FLW 911 "cts_repair: [llength $::spl_macro_clocks] macro clock pins hung on register leaves"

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

set repair_args {}
if {[info exists ::env(SPL_REPAIR_ARGS)]} {
  set repair_args $::env(SPL_REPAIR_ARGS)
}
repair_timing_helper {*}$repair_args
detailed_placement
check_placement -verbose
global_connect
