# ============================================================================
# lane_macros.tcl
# Lane macro placement: tree row north, staging bank south-east
# ============================================================================

# Every macro has its signal pins on the west edge, so R0 faces west and MY
# faces east. Each pair is mirrored about a channel that holds the logic
# between its pins, and the backs of neighbouring pairs abut.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

# A channel of 20 um leaves rows of 16 um between the 2 um row halos, which
# is above the 14 um that a row needs to receive a tap cell.
set channel_width     20.0
set east_column_width 22.0

source [file join [file dirname [info script]] macro_procs.tcl]

set register_files [macro_instances $block fakeregfile_64x64]
set level7_rams    [macro_instances $block fakeram7_128x64]
set state_files    [macro_instances $block fakeregfile_128x64]
set staging_rams   [macro_instances $block fakeram_256x128]

if {[llength $register_files] != 2 || [llength $level7_rams] != 1 ||
    [llength $state_files] != 1 || [llength $staging_rams] != 4} {
  utl::error FLW 911 "lane_macros: expected 2, 1, 1 and 4 macros, found\
    [llength $register_files], [llength $level7_rams], [llength $state_files]\
    and [llength $staging_rams]"
}

# The two 64x64 register files sort as level 5 before level 6 by name.
lassign $register_files level5 level6
set level7 [lindex $level7_rams 0]
set state  [lindex $state_files 0]

# ----------------------------------------------------------------------------
# Tree row along the north edge
# ----------------------------------------------------------------------------

# Pipeline order runs west to east and ends at the east edge: level 5 (MY)
# and level 6 (R0) around the first channel, level 7 (MY) and the state
# file (R0) around the second.
lassign [macro_size $state] width height
set x [expr {$core_right - $width}]
place_one $state $x [expr {$core_top - $height}] R0

lassign [macro_size $level7] width height
set x [expr {$x - $channel_width - $width}]
place_one $level7 $x [expr {$core_top - $height}] MY

lassign [macro_size $level6] width height
set x [expr {$x - $width}]
place_one $level6 $x [expr {$core_top - $height}] R0

lassign [macro_size $level5] width height
set x [expr {$x - $channel_width - $width}]
place_one $level5 $x [expr {$core_top - $height}] MY

# ----------------------------------------------------------------------------
# Staging bank at the south-east
# ----------------------------------------------------------------------------

# The bank sits on the south edge and leaves an east column for the line
# output register next to the line pins.
set x [expr {$core_right - $east_column_width}]
foreach inst [lreverse $staging_rams] orientation {R0 MY R0 MY} gap [list $channel_width 0 $channel_width 0] {
  lassign [macro_size $inst] width height
  set x [expr {$x - $width}]
  place_one $inst $x $core_bottom $orientation
  set x [expr {$x - $gap}]
}

foreach inst [concat $register_files $level7_rams $state_files $staging_rams] {
  $inst setPlacementStatus FIRM
}
