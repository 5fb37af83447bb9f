# ============================================================================
# spl_top_func.sdc
# Small top, functional mode, missing setup and hold
# ============================================================================

# Hand-made test input of the flat timing check. The period is too short
# for the slow corner, and the input has no hold budget while the netlist
# has no hold buffer behind it, so setup misses at the slow corner and hold
# misses at both corners.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 300 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_edge -max 100 [get_ports din]
set_input_delay  {*}$core_edge -min 0   [get_ports din]
set_output_delay {*}$core_edge -max 100 [get_ports dout]
set_output_delay {*}$core_edge -min 0   [get_ports dout]
