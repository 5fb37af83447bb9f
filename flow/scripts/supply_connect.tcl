# ============================================================================
# supply_connect.tcl
# Ties cells added after the power grid to the supplies
# ============================================================================

# Buffers from repair and legalization arrive after pdngen, which only
# connects the cells that exist when it runs.
global_connect
