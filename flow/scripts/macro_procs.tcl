# ============================================================================
# macro_procs.tcl
# Macro lookup and placement procedures
# ============================================================================

proc macro_instances {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# place_macro moves a macro up onto the next M4 track for its pins, which
# can push a macro on the north edge out of the core by a few nanometres.
# Such a macro is moved down by one track (48 nm), which keeps its pins on
# the track grid.
proc place_one {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set overshoot [expr {[[$inst getBBox] yMax] - [[$block getCoreArea] yMax]}]
  if {$overshoot > 0} {
    set track [expr {round(0.048 * $dbu)}]
    lassign [$inst getLocation] placed_x placed_y
    $inst setPlacementStatus PLACED
    $inst setLocation $placed_x [expr {$placed_y - $track * int(ceil(double($overshoot) / $track))}]
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 910 [format "%-48s %-20s %-4s %8.3f %8.3f" [$inst getName] \
    [[$inst getMaster] getName] $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
