# ============================================================================
# top_port_buffers.tcl
# Port buffers beside their pins
# ============================================================================

# The placer leaves a port buffer anywhere on the line between its pin and
# its load, since that does not change the wire length. A lane scan output
# buffer then stood beside the lane, 600 um from its south-edge pin, and
# drove the whole wire alone (1.9 ns of slew at the port on run top-13),
# which repair_design does not see at a port. With each buffer moved
# beside its pin, the long wire lies on its input net, where repair
# inserts repeaters. The buffers are legalized afterwards.
proc spl_move_port_buffers {max_distance} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set limit [expr {round($max_distance * $dbu)}]
  set inset [expr {round(2.0 * $dbu)}]
  set moved 0
  set far   0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    set name [$inst getName]
    if {![string match input* $name] && ![string match output* $name]} {
      continue
    }
    if {[$inst isFixed] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$bterm getBBox]
    set px  [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py  [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [$inst getBBox]
    set ix  [expr {([$box xMin] + [$box xMax]) / 2}]
    set iy  [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($px - $ix) + abs($py - $iy)}]
    if {$distance <= $limit} {
      continue
    }
    set far [expr {max($far, $distance)}]
    set x [expr {min(max($px, [$core xMin] + $inset), [$core xMax] - $inset - [$box getDX])}]
    set y [expr {min(max($py, [$core yMin] + $inset), [$core yMax] - $inset - [$box getDY])}]
    $inst setLocation $x $y
    incr moved
  }
  utl::info FLW 990 [format "top_port_buffers: %d port buffers moved beside their pins, farthest %.1f um away" \
    $moved [expr {$far / double($dbu)}]]
  return $moved
}
