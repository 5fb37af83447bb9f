# ============================================================================
# top_macros.tcl
# Top placement of the four lanes and the sampler SRAMs
# ============================================================================

# Lanes stack in one column from lane 0 at the north to lane 3 at the
# south. Lanes 1 and 3 are mirrored (MX), so each pair presents its line
# pins on the channel between its two lanes. The west column holds the
# sampler SRAMs, each beside the lane that its record slot feeds.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left  [expr {[$core xMin] / double($dbu)}]
set core_top   [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

# The west column leaves rows of 15 um between a sampler SRAM and its lane
# once both 2 um row halos are taken off.
set west_column_width 36.0
set north_band_height 10.8
set channel_height    10.8

source [file join [file dirname [info script]] macro_procs.tcl]

set lanes    [macro_instances $block spl_lane]
set samplers [macro_instances $block fakeram_256x64]

if {[llength $lanes] != 4 || [llength $samplers] != 4} {
  utl::error FLW 921 "top_macros: expected 4 lanes and 4 sampler SRAMs, found\
    [llength $lanes] and [llength $samplers]"
}

# ----------------------------------------------------------------------------
# Lane column
# ----------------------------------------------------------------------------

set x [expr {$core_left + $west_column_width}]
set y [expr {$core_top - $north_band_height}]
set lane_bottoms {}
foreach lane $lanes orientation {R0 MX R0 MX} {
  lassign [macro_size $lane] width height
  set y [expr {$y - $height}]
  place_one $lane $x $y $orientation
  lappend lane_bottoms $y
  set y [expr {$y - $channel_height}]
}

# ----------------------------------------------------------------------------
# Sampler SRAMs
# ----------------------------------------------------------------------------

# Each SRAM is flush with the core's west edge and mirrored, so its pins face
# east into the logic between it and its lane. It takes the half of the
# lane's height away from the lane's record pins, which lie just north of
# the middle of an R0 lane and just south of it in a mirrored one.
foreach sampler $samplers bottom $lane_bottoms lane $lanes orientation {R0 MX R0 MX} {
  lassign [macro_size $sampler] width height
  lassign [macro_size $lane] lane_width lane_height
  set middle [expr {$bottom + $lane_height / 2.0}]
  if {$orientation eq "R0"} {
    set y [expr {$middle - 4.0 - $height}]
  } else {
    set y [expr {$middle + 4.0}]
  }
  place_one $sampler $core_left $y MY
}

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------

# The line pins of each lane pair face the channel between the two lanes,
# and the pair logic that merges them sits in the east column. With the
# channel open, the placer drew that logic into the channel's east half,
# midway between the two lanes' pins, and the line nets then crowded the
# channel mouth: run top-09 left 214 global-route overflows there and at
# the lanes' east edges. The east half of every channel is therefore kept
# free of cells; the west half stays open for the logic beside the lanes'
# west and skew pins. The blockages are soft, meant to keep the global
# placer out while the tap cells that the floorplan puts in the channel
# rows stand: as hard blockages they failed the placement check on 117 of
# those taps (DPL-0004, DPL-0033, run top-10). Run top-11 placed with them
# soft; how many cells it left in the channels has not been read.
foreach upper [lrange $lanes 0 end-1] lower [lrange $lanes 1 end] {
  set upper_box [$upper getBBox]
  set lower_box [$lower getBBox]
  set x_west [expr {([$upper_box xMin] + [$upper_box xMax]) / 2}]
  set x_east [$upper_box xMax]
  set y_south [$lower_box yMax]
  set y_north [$upper_box yMin]
  if {$y_north <= $y_south} {
    utl::error FLW 922 "top_macros: no channel between [$upper getName] and [$lower getName]"
  }
  set blockage [odb::dbBlockage_create $block $x_west $y_south $x_east $y_north]
  $blockage setSoft
  utl::info FLW 923 [format "top_macros: soft placement blockage %.3f %.3f %.3f %.3f between %s and %s" \
    [expr {$x_west / double($dbu)}] [expr {$y_south / double($dbu)}] \
    [expr {$x_east / double($dbu)}] [expr {$y_north / double($dbu)}] \
    [$upper getName] [$lower getName]]
}
