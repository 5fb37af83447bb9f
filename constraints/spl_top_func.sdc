# ============================================================================
# spl_top_func.sdc
# Top-level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 952 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

create_clock -name host_clk -period 2500 [get_ports host_clk]
set_clock_uncertainty -setup 75 [get_clocks host_clk]
set_clock_uncertainty -hold  8  [get_clocks host_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan enable and test mode low, so the clock gates
# follow their functional enables and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The sampler SRAM views are typical only, so they carry twice the derate
# of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fake*]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set host_edge [at_mean_arrival host_clk]

# ----------------------------------------------------------------------------
# Record input (west, core_clk)
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_edge -max 430 [get_ports {rec_valid rec_data[*] rec_keep[*] rec_cfg}]
set_input_delay  {*}$core_edge -min 0   [get_ports {rec_valid rec_data[*] rec_keep[*] rec_cfg}]
set_output_delay {*}$core_edge -max 430 [get_ports rec_ready]
set_output_delay {*}$core_edge -min 0   [get_ports rec_ready]

# ----------------------------------------------------------------------------
# Line output (east, core_clk)
# ----------------------------------------------------------------------------

set_output_delay {*}$core_edge -max 620 [get_ports {line_valid line_data[*] line_bucket[*] line_lane[*] line_fill[*]}]
set_output_delay {*}$core_edge -min 0   [get_ports {line_valid line_data[*] line_bucket[*] line_lane[*] line_fill[*]}]
set_input_delay  {*}$core_edge -max 620 [get_ports line_ready]
set_input_delay  {*}$core_edge -min 0   [get_ports line_ready]

# ----------------------------------------------------------------------------
# Skew report (north, host_clk)
# ----------------------------------------------------------------------------

set_output_delay {*}$host_edge -max 1250 [get_ports {skew_valid skew_data[*]}]
set_output_delay {*}$host_edge -min 0    [get_ports {skew_valid skew_data[*]}]
set_input_delay  {*}$host_edge -max 1250 [get_ports skew_ready]
set_input_delay  {*}$host_edge -min 0    [get_ports skew_ready]

# ----------------------------------------------------------------------------
# Scan ports (south)
# ----------------------------------------------------------------------------

# Chain 8 is the host chain. Chains 0 to 7 are the top's core chains and
# chains 9 to 40 are the lanes' chains, all on core_clk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 41} {incr chain} {
  if {$chain == 8} continue
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

# The scan ports carry data only in shift mode, at 10 ns. In this mode they
# keep their paths and hold checks with a nominal outside budget of 50 ps,
# because the core chains of the lanes end at lane pins up to 600 um from
# the south edge.
set_input_delay  {*}$core_edge -max 50   $core_scan_in
set_input_delay  {*}$core_edge -min 0    $core_scan_in
set_output_delay {*}$core_edge -max 50   $core_scan_out
set_output_delay {*}$core_edge -min 0    $core_scan_out
set_input_delay  {*}$host_edge -max 1000 [get_ports {scan_in[8]}]
set_input_delay  {*}$host_edge -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$host_edge -max 1000 [get_ports {scan_out[8]}]
set_output_delay {*}$host_edge -min 0    [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset pin is asynchronous to its clock and enters a synchronizer, so
# its path is bounded to one period of that clock and has no hold check.
set_max_delay 952 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports host_rst_n]
set_false_path -hold -from [get_ports host_rst_n]

# ----------------------------------------------------------------------------
# Core and host crossing
# ----------------------------------------------------------------------------

# The skew FIFO pointers and the reset handshake cross between unrelated
# clocks through synchronizers. The paths are bounded to one core period,
# the shorter of the two, so the bits of a Gray pointer land within one
# cycle of each other, and they have no hold check.
set_max_delay 952 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_max_delay 952 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
