# ============================================================================
# top_pins.tcl
# Top pin regions by interface
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set middle [expr {$height / 2.0}]

# Lane rows as placed by top_macros.tcl, counted down from the north edge.
set north_band_height 10.8
set channel_height    10.8
set lane_height       [expr {[[[ord::get_db] findMaster spl_lane] getHeight] / double($dbu)}]

proc span {low high} {
  return [format "%.3f-%.3f" $low $high]
}

# ----------------------------------------------------------------------------
# West edge (core_clk)
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names core_clk -region left:[span [expr {$middle - 0.5}] [expr {$middle + 0.5}]]
set_io_pin_constraint -pin_names core_rst_n -region left:[span [expr {$middle - 4.0}] [expr {$middle - 1.0}]]
set_io_pin_constraint -pin_names {rec_valid rec_ready rec_cfg rec_keep[*]} \
  -region left:[span [expr {$middle + 1.0}] [expr {$middle + 6.0}]]

# Record slot p feeds lane p, so its 128 data pins face that lane's row.
for {set slot 0} {$slot < 4} {incr slot} {
  set lane_top [expr {$height - 1.08 - $north_band_height - $slot * ($lane_height + $channel_height)}]
  set names {}
  for {set bit [expr {128 * $slot}]} {$bit < 128 * ($slot + 1)} {incr bit} {
    lappend names "rec_data\[$bit\]"
  }
  set_io_pin_constraint -pin_names $names -group -order \
    -region left:[span [expr {$lane_top - $lane_height + 10.0}] [expr {$lane_top - 10.0}]]
}

# ----------------------------------------------------------------------------
# East edge (core_clk)
# ----------------------------------------------------------------------------

# The line port is centred on the east edge beside the final arbiter.
set_io_pin_constraint -pin_names {line_valid line_ready line_data[*] line_bucket[*] line_lane[*] line_fill[*]} \
  -region right:[span [expr {$middle - 35.0}] [expr {$middle + 35.0}]] -group -order

# ----------------------------------------------------------------------------
# North edge (host_clk)
# ----------------------------------------------------------------------------

# The host scan chain starts and ends here, beside the host-clock logic.
# The pins sit at the west end, above the west column that holds the skew
# maps: centred on the edge (run top-12) they drew the skew FIFO to the
# north-east corner, 170 um east and 100 um north of the maps, and the path
# from a FIFO entry through the delivered-bucket decoder into the maps
# missed setup by 137 ps before the clock tree.
set_io_pin_constraint -pin_names {host_clk host_rst_n skew_valid skew_ready skew_data[*] scan_in[8] scan_out[8]} \
  -region top:[span 5.0 65.0]

# ----------------------------------------------------------------------------
# South edge (scan)
# ----------------------------------------------------------------------------

set core_scan_pins {scan_en test_mode}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend core_scan_pins scan_in[$bit] scan_out[$bit]
}
for {set bit 9} {$bit < 41} {incr bit} {
  lappend core_scan_pins scan_in[$bit] scan_out[$bit]
}
set_io_pin_constraint -pin_names $core_scan_pins \
  -region bottom:[span 20.0 [expr {$width - 20.0}]]
