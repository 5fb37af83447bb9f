# ============================================================================
# top_grt_repair.tcl
# Electrical repair of the top on global-route parasitics
# ============================================================================

# The top skips the flow's repair after global route, whose timing repair
# took 57 minutes (run top-08). Without it, sign-off of run top-14 read 334
# pins over the 320 ps slew limit at SS (0.46 ns at worst, on the line-pair
# and line-output registers in the east column) and 3 drivers over their
# capacitance limit, on the routed wires. Slew and capacitance are repaired
# here on the global-route parasitics, and the changed nets routed again.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect
