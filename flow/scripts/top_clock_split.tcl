# ============================================================================
# top_clock_split.tcl
# Distant loads of a tree buffer moved onto a buffer of their own
# ============================================================================

# The tree builder places its upper buffers at the branch points of its
# topology, which in the top's narrow column often lie far from the
# registers that they serve, and it judges the wire on the placement
# estimate. In run top-31, clkbuf_4_9_0_core_clk_regs drove 18 leaf buffers
# from 80 to 145 um away on one net, which the router took round the west
# column's logic: sign-off read 448 ps of slew at FF at the inputs of those
# leaves (15 of them over the 320 ps limit), while the tree stage had
# estimated the net as sound.
#
# For each net of the built tree whose driver is a buffer, whose loads are
# all buffers or clock gates (a leaf net's registers stay together), and
# which has two or more loads farther than the reach from that driver, those loads
# are moved onto a new buffer of the driver's master at their centroid, fed
# from the net. The loads near the driver stay on it. Lane trunk, latency
# and leaf-balance buffers are left as they are (lane_trunk.tcl and
# top_leaf_balance.tcl own them). Sourced by top_cts_repair.tcl ahead of the
# leaf balance, which then measures the split tree.

source $::env(SPL_ROOT)/flow/scripts/clock_procs.tcl

set ::spl_split(reach) 50.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {$::spl_split(reach) * $dbu}]

set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [::spl_net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set name [$inst getName]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match lane_clock_* $name] || [string match clock_delay_* $name] \
        || [string match delaybuf_* $name] || [string match spl_* $name]} {
    continue
  }
  lappend candidates $net
}

set splits 0
set moved  0
foreach net $candidates {
  set driver [::spl_net_driver $net]
  set inst   [$driver getInst]
  lassign [$driver getAvgXY] found dx dy
  set far {}
  set sx 0.0
  set sy 0.0
  set inner 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]
        && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set inner 0
    }
  }
  if {!$inner} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $dx) + abs($y - $dy) > $reach} {
      lappend far $iterm
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
  }
  if {[llength $far] < 2} {
    continue
  }
  set cx [expr {round($sx / [llength $far])}]
  set cy [expr {round($sy / [llength $far])}]
  if {abs($cx - $dx) + abs($cy - $dy) <= $reach} {
    continue
  }
  incr splits
  set new_net [::spl_clock_buffer [$inst getMaster] $net $cx $cy spl_clock_split_$splits \
                 spl_clock_split_net_$splits]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $new_net
    incr moved
  }
  utl::info FLW 918 "top_clock_split: [$net getName] gave [llength $far] loads to spl_clock_split_$splits,\
    [format %.1f [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}]] um from [$inst getName]"
}
utl::info FLW 919 "top_clock_split: $splits clock nets split, $moved loads moved"
