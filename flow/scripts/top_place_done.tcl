# ============================================================================
# top_place_done.tcl
# Scan chains, supplies and electrical repair after the top's detailed
# placement
# ============================================================================

source $::env(SPL_ROOT)/flow/scripts/detail_place_done.tcl

# The chains are stitched after detailed placement, and the top skips the
# flow's repair after global route, so the nets that the stitch makes had no
# repair_design before routing. On run top-12 a chain's last flop drove its
# scan_out port buffer 200 um away, the lane scan outputs reached their
# south-edge ports with up to 1.9 ns of slew (the ports had no slew limit),
# and test_mode crossed the die unbuffered with 4.3 ns of slew (port
# buffering and repair leave a net under case analysis alone).
set_max_transition 320 [all_outputs]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports test_mode]

# The new buffers are legalized and tied to the supplies.
detailed_placement
check_placement -verbose
source $::env(SPL_ROOT)/flow/scripts/supply_connect.tcl
