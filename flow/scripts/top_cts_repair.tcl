# ============================================================================
# top_cts_repair.tcl
# The top's work after the tree: leaf balance, then the shared repair
# ============================================================================

# Distant loads of the builder's upper buffers get a buffer of their own
# first, so that the balance measures the tree as it will be routed.
source $::env(SPL_ROOT)/flow/scripts/top_clock_split.tcl

# The leaves are balanced first, so that the lane trunk, the port budgets
# and the scan order of cts_repair.tcl all see the balanced tree.
source $::env(SPL_ROOT)/flow/scripts/top_leaf_balance.tcl
source $::env(SPL_ROOT)/flow/scripts/cts_repair.tcl
