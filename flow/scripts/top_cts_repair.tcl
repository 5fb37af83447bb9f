# ============================================================================
# top_cts_repair.tcl
# The top's work after the tree: leaf balance, then the shared repair
# ============================================================================

# The leaves are balanced first, so that the lane trunk, the port budgets
# and the scan order of cts_repair.tcl all see the balanced tree.
source $::env(SPL_ROOT)/flow/scripts/top_leaf_balance.tcl
source $::env(SPL_ROOT)/flow/scripts/cts_repair.tcl
