# ============================================================================
# check_scan_order.tcl
# The tree stage's scan reorder on a small chain, checked for its logic
# ============================================================================

# openroad -exit check_scan_order.tcl, with SCAN_ORDER_SCRIPT naming the
# reorder script (flow/scripts/scan_leaf_order.tcl) and SCAN_ORDER_CASE the
# netlist of tests/cases/scan_order. The case's four flops are placed on
# one row so that the reorder, which follows the flops from the scan-in
# pin by distance, makes f1 the last flop. The check fails when the logic
# that the scan-out path shares a buffer with changes its source, when the
# chain does not trace f0, f2, f3, f1 into scan_out[0], or when any step
# stops.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
read_verilog $::env(SCAN_ORDER_CASE)
link_design spl_scan_case
initialize_floorplan -die_area {0 0 30 10} -core_area {0 0 30 10} -site asap7sc7p5t
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [[lindex [$block getRows] 2] getOrigin] row_x row_y

# Cells on the third row, at x in um
foreach {name x} {clk_buf 1 f0 3 f1 18 f2 8 f3 13 b_share 23 b_port 25 x 27} {
  set inst [$block findInst $name]
  $inst setLocation [expr {round($x * $dbu)}] $row_y
  $inst setPlacementStatus PLACED
}
# Ports on the west edge, on M4
set layer [[ord::get_db_tech] findLayer M4]
foreach {name y} {clk 1 a 2 scan_en 3 {scan_in[0]} 5 {scan_out[0]} 6 y 8} {
  set bpin [odb::dbBPin_create [$block findBTerm $name]]
  odb::dbBox_create $bpin $layer 0 [expr {round($y * $dbu)}] [expr {round(0.1 * $dbu)}] \
    [expr {round(($y + 0.1) * $dbu)}]
  $bpin setPlacementStatus PLACED
}

# The source of a pin through buffers: instance and output pin
source [file join [file dirname [file normalize [info script]]] .. flow scripts clock_procs.tcl]
proc ::check_scan_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [::spl_net_driver $net]
    if {$driver eq ""} {
      return "port"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

set xnor_b [[$block findInst x] findITerm B]
set before [::check_scan_source $xnor_b]

source $::env(SCAN_ORDER_SCRIPT)

set failed 0
set after [::check_scan_source $xnor_b]
if {$after ne $before} {
  puts "SCAN ORDER FAIL: x/B is fed from $after after the reorder, from $before before"
  incr failed
}
set chain [::spl_scan_chains $block]
set order [lmap inst [lindex [dict get $chain 0] 0] {$inst getName}]
if {$order ne {f0 f2 f3 f1}} {
  puts "SCAN ORDER FAIL: chain 0 traces $order, not f0 f2 f3 f1"
  incr failed
}
if {$failed > 0} {
  exit 1
}
puts "SCAN ORDER PASS: chain 0 traces $order into scan_out\[0\]; x/B is fed from $after"
