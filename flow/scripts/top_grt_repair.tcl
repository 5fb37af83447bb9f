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
# The slew and capacitance repair keeps the flow's margins (SLEW_MARGIN,
# CAP_MARGIN), and hold is repaired on the same parasitics.
#
# Long wires are also cut to at most 100 um here. Every later repair (the
# ECO rounds) estimates a changed net from placement, at the platform's mean
# signal resistance, and the router then takes lower layers and detours
# round the lanes: in run top-31's first ECO round a 178 um wire from a
# repeater down the west column to lane 3's record pin (rec_data[9]) took
# 203 ps at SS in sign-off, where the round's own estimate had left the path
# 3 ps positive; sign-off read setup -55.4 ps on it. 932 of the 63,339
# signal nets of that top spanned more than 100 um.
estimate_parasitics -global_routing
log_cmd repair_design -max_wire_length 100 -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(SPL_REPAIR_ARGS) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect

# The clock's SRAM branches and port-register arrivals come last, since
# repair_design and repair_timing stopped on inconsistent parasitics
# (EST-0104) after their odb edits and incremental routes.
source $::env(SPL_ROOT)/flow/scripts/top_clock_balance.tcl
