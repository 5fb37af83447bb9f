# ============================================================================
# place_repair.tcl
# Setup repair on the global placement
# ============================================================================

# Setup is repaired here, ahead of the detailed placer, so that the saved
# placement (3_place) is the repaired one and the clock tree starts from it.
# Hold waits for the clock tree, since ideal clocks give it no meaning.
estimate_parasitics -placement
repair_timing_helper -setup
