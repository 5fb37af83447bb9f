# ============================================================================
# spl_lane_flow.sdc
# Lane constraints for the implementation flow
# ============================================================================

source $::env(SPL_ROOT)/constraints/spl_lane_func.sdc

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The flow times scan_en as a data input instead of a constant, so that
# repair builds a buffer tree for its 8,000 scan-flop loads and the scan
# paths get hold repair. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_edge -max 400 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0   [get_ports scan_en]

# scan_en switches only in shift mode, where the clock runs at 10 ns. Its
# paths get ten core cycles in the flow, so that the tree to 8,000 scan flops
# and 45 clock gates is not sized for one 952 ps cycle. The hold check stays
# on the launch edge.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9  -hold  -from [get_ports scan_en]
