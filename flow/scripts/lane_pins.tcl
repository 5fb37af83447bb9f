# ============================================================================
# lane_pins.tcl
# Lane pin regions by interface
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set height [expr {[$die dy] / double($dbu)}]
set middle [expr {$height / 2.0}]

proc span {low high} {
  return [format "%.3f-%.3f" $low $high]
}

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

# The clock pin sits at mid-height, the record port just north of it and the
# reset just south, so the top's register slice reaches all three.
set_io_pin_constraint -pin_names core_clk -region left:[span [expr {$middle - 0.5}] [expr {$middle + 0.5}]]
set_io_pin_constraint -pin_names {rec_valid rec_cfg rec_ready rec_data[*]} \
  -region left:[span [expr {$middle + 1.0}] [expr {$middle + 31.0}]] -group -order
set_io_pin_constraint -pin_names core_rst_n -region left:[span [expr {$middle - 6.0}] [expr {$middle - 1.0}]]

set_io_pin_constraint -pin_names {scan_en scan_in[*] scan_out[*]} -region left:[span 5.0 30.0]

# ----------------------------------------------------------------------------
# East edge
# ----------------------------------------------------------------------------

# Line pins stay near the south end, so that a lane and its mirrored
# neighbour present them on the channel between the two.
set_io_pin_constraint -pin_names {line_valid line_ready line_data[*] line_bucket[*] line_fill[*]} \
  -region right:[span 2.0 62.0] -group -order

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names {skew_valid skew_bucket[*] skew_heavy} -region top:[span 20.0 50.0]
