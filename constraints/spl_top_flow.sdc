# ============================================================================
# spl_top_flow.sdc
# Top-level constraints for the implementation flow
# ============================================================================

source $::env(SPL_ROOT)/constraints/spl_top_func.sdc

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The flow times scan_en as a data input instead of a constant, so that
# repair builds a buffer tree for its 11,000 loads and the scan paths get
# hold repair. Sign-off holds it by case analysis in each mode. test_mode
# stays held at 0, since it never switches at speed and a 400 ps budget on
# it would time the whole reset tree from the pin.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_edge -max 400 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0   [get_ports scan_en]

# scan_en switches only in shift mode, where both clocks run at 10 ns. Its
# paths get ten core cycles in the flow, because one 952 ps cycle is too
# short for a tree that reaches 11,000 scan flops across the 650 um die.
# The hold check stays on the launch edge.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9  -hold  -from [get_ports scan_en]

# scan_en also reaches the host-clock flops of the skew port, where the
# core-to-host bound of the functional SDC would leave it 552 ps to cross
# the die. A bound from the port itself overrides the clock-to-clock one and
# gives those paths the same ten core cycles. Their hold check stays false,
# as for every core-to-host path.
set_max_delay 9520 -from [get_ports scan_en] -to [get_clocks host_clk]
