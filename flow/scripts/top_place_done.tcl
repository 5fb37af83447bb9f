# ============================================================================
# top_place_done.tcl
# Scan chains, supplies and electrical repair after the top's detailed
# placement
# ============================================================================

source $::env(SPL_ROOT)/flow/scripts/detail_place_done.tcl
source $::env(SPL_ROOT)/flow/scripts/top_port_buffers.tcl

# The chains are stitched after detailed placement, and the top skips the
# flow's repair after global route, so the nets that the stitch makes had no
# repair_design before routing. On run top-12 a chain's last flop drove its
# scan_out port buffer 200 um away, the lane scan outputs reached their
# south-edge ports with up to 1.9 ns of slew, and test_mode crossed the die
# unbuffered with 4.3 ns of slew (port buffering and repair leave a net
# under case analysis alone). Repair alone (run top-13) mended the first
# and the last but not the port nets, which it does not check at a port,
# so the port buffers first move beside their pins. The output ports get
# the cells' 320 ps slew limit, so that reports show a port net's slew.
spl_move_port_buffers 20.0
set_max_transition 320 [all_outputs]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports test_mode]

# The new and moved buffers are legalized and tied to the supplies.
detailed_placement
check_placement -verbose
source $::env(SPL_ROOT)/flow/scripts/supply_connect.tcl
