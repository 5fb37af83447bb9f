# ============================================================================
# spl_lane_shift.sdc
# Small lane, scan shift mode, meeting setup and hold
# ============================================================================

# Hand-made test input of the flat timing check. With the 10 ns shift
# period and a 150 ps hold budget at the input, setup and hold are met at
# both corners.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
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

set_input_delay  {*}$core_edge -max 4000 [get_ports d]
set_input_delay  {*}$core_edge -min 150  [get_ports d]
set_output_delay {*}$core_edge -max 4000 [get_ports q]
set_output_delay {*}$core_edge -min 0    [get_ports q]
