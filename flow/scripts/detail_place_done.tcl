# ============================================================================
# detail_place_done.tcl
# Scan chains and supplies after detailed placement
# ============================================================================

source $::env(SPL_ROOT)/flow/scripts/scan_stitch.tcl
source $::env(SPL_ROOT)/flow/scripts/supply_connect.tcl
