# ============================================================================
# spl_lane_func.sdc
# Lane partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 952 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable low, which also opens every clock
# gate to its functional enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM and register-file views are typical only, so they carry twice
# the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fake*]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Record input (west)
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_edge -max 400 [get_ports {rec_valid rec_cfg rec_data[*]}]
set_input_delay  {*}$core_edge -min 0   [get_ports {rec_valid rec_cfg rec_data[*]}]
set_output_delay {*}$core_edge -max 600 [get_ports rec_ready]
set_output_delay {*}$core_edge -min 0   [get_ports rec_ready]

# ----------------------------------------------------------------------------
# Line output (east)
# ----------------------------------------------------------------------------

set_output_delay {*}$core_edge -max 500 [get_ports {line_valid line_data[*] line_bucket[*] line_fill[*]}]
set_output_delay {*}$core_edge -min 0   [get_ports {line_valid line_data[*] line_bucket[*] line_fill[*]}]
set_input_delay  {*}$core_edge -max 300 [get_ports line_ready]
set_input_delay  {*}$core_edge -min 0   [get_ports line_ready]

# ----------------------------------------------------------------------------
# Skew events (north)
# ----------------------------------------------------------------------------

set_output_delay {*}$core_edge -max 600 [get_ports {skew_valid skew_bucket[*] skew_heavy}]
set_output_delay {*}$core_edge -min 0   [get_ports {skew_valid skew_bucket[*] skew_heavy}]

# ----------------------------------------------------------------------------
# Reset and scan
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_edge -max 400 [get_ports core_rst_n]
set_input_delay  {*}$core_edge -min 0   [get_ports core_rst_n]
set_input_delay  {*}$core_edge -max 400 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_edge -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0   [get_ports {scan_out[*]}]
