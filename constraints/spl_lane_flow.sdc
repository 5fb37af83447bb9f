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

# ----------------------------------------------------------------------------
# Hold margin at the SRAMs
# ----------------------------------------------------------------------------

# Hold into the SRAM data pins was repaired to a 5 ps margin at global
# route in run lane-05 and read -8.2 ps at sign-off on 21 staging-SRAM
# inputs after detailed routing (-11.3 ps on the flow's own extraction).
# The cause of the 16 ps shift was not traced. The flow therefore repairs
# every SRAM input against 16 ps more hold uncertainty at the SRAM clock
# pins. Sign-off's own constraints carry no such margin.
set spl_sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "name =~ *clk"]
set_clock_uncertainty -hold 24 $spl_sram_clock_pins

# ----------------------------------------------------------------------------
# Hold margin at the scan inputs
# ----------------------------------------------------------------------------

# Run lane-07 repaired hold to the flow's 5 ps margin, yet sign-off read
# -4.0 ps on two paths from scan_in to the first flop of a chain, so the
# flow reads these port paths at least 9 ps too kindly. Its repair
# therefore sees the scan inputs arrive 12 ps early. The scan inputs feed
# eight flops, so the margin costs a few buffers. Sign-off's own
# constraints keep an input delay of 0.
set_input_delay {*}$core_edge -min -12 [get_ports {scan_in[*]}]
