# ============================================================================
# lane_trunk.tcl
# Own clock trunk to the lane clock pins
# ============================================================================

# The lane clock pins were held off the register tree (cts_prepare.tcl).
# They get a trunk of their own from the net they were on. The register
# tree or the trunk is then delayed at its root until a lane's registers
# (pin arrival plus the mean insertion of its view) and the top's registers
# meet at SS.

set trunk_buffer    BUFx24_ASAP7_75t_L
set trunk_tolerance 10.0
set trunk_limit     24

set block  [ord::get_db_block]
set source [$block findNet [lindex [lindex $::spl_block_clocks 0] 2]]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# A root at the centre of the lane pins drives one buffer for each half of
# them, and each of those a buffer beside each of its pins, so every branch
# has the same depth and about the same wire. The tree builder itself stops
# on a net of four sinks this far apart (CTS-0065).
source $::env(SPL_ROOT)/flow/scripts/clock_procs.tcl

set trunk_master [[ord::get_db] findMaster $trunk_buffer]

proc ::spl_trunk_buffer {master x y input} {
  incr ::spl_trunk_count
  return [::spl_clock_buffer $master $input $x $y lane_clock_$::spl_trunk_count \
            lane_clock_net_$::spl_trunk_count]
}

proc ::spl_trunk_centre {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set sum_x [expr {$sum_x + [lindex $pin 1]}]
    set sum_y [expr {$sum_y + [lindex $pin 2]}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# {iterm x y}, south to north, a few microns west of each pin
set offset [expr {3 * [$block getDbUnitsPerMicron]}]
set pins   {}
foreach entry $::spl_block_clocks {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  lappend pins [list $iterm [expr {$x - $offset}] $y]
}
set pins [lsort -integer -index 2 $pins]

set ::spl_trunk_count 0
set root_net [::spl_trunk_buffer $trunk_master {*}[::spl_trunk_centre $pins] $source]
set half     [expr {([llength $pins] + 1) / 2}]
foreach group [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
  if {[llength $group] == 0} {
    continue
  }
  set group_net [::spl_trunk_buffer $trunk_master {*}[::spl_trunk_centre $group] $root_net]
  foreach pin $group {
    lassign $pin iterm x y
    $iterm connect [::spl_trunk_buffer $trunk_master $x $y $group_net]
  }
}
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Lane insertion from the slow view
# ----------------------------------------------------------------------------

set insertion ""
foreach library $::env(SLOW_LIB_FILES) {
  if {![string match *spl_lane_slow.lib $library]} {
    continue
  }
  set handle [open $library]
  set text   [read $handle]
  close $handle
  set values [regexp -all -inline {clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text]
  set insertion [expr {([lindex $values 1] + [lindex $values 3]) / 2.0}]
}
if {$insertion eq ""} {
  utl::error FLW 960 "lane_trunk: no lane insertion delay in the slow view"
}

# Mean late arrival of the top's registers, and of the lanes' registers
proc ::spl_trunk_means {insertion} {
  set sum   0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
      incr count
    }
  }
  set lanes 0.0
  foreach entry $::spl_block_clocks {
    lassign $entry inst_name pin_name
    set lanes [expr {$lanes + [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]}]
  }
  return [list [expr {$sum / $count}] [expr {$lanes / [llength $::spl_block_clocks] + $insertion}]]
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

lassign [::spl_trunk_means $insertion] top_mean lane_mean
utl::info FLW 961 [format "lane_trunk: top registers %.1f ps, lane registers %.1f ps at SS before balancing" $top_mean $lane_mean]

# A delay buffer goes ahead of whichever side arrives early: the register
# tree (every load of the source but the lane side's head) or the lane
# side, whose head is then the new buffer. The loop stops once the sides
# cross, since one BUFx24 moves a side by more than twice the tolerance:
# run top-16 went on across them for 24 steps and put every one of them
# ahead of both sides, to 1.13 ns of insertion.
set lane_head lane_clock_1
set step 0
set was_late [expr {$lane_mean > $top_mean}]
while {abs($lane_mean - $top_mean) > $trunk_tolerance && $step < $trunk_limit} {
  incr step
  if {$lane_mean > $top_mean} {
    set loads {}
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $lane_head} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  } else {
    set loads [get_pins $lane_head/A]
  }
  insert_buffer -buffer_cell $trunk_buffer -load_pins $loads \
    -buffer_name clock_delay_$step -net_name clock_delay_net_$step
  if {$lane_mean <= $top_mean} {
    set head_net  [[[$block findInst $lane_head] findITerm A] getNet]
    set lane_head [[[::spl_net_driver $head_net] getInst] getName]
  }
  estimate_parasitics -placement
  lassign [::spl_trunk_means $insertion] top_mean lane_mean
  if {($lane_mean > $top_mean) != $was_late} {
    break
  }
}
utl::info FLW 962 [format "lane_trunk: top registers %.1f ps, lane registers %.1f ps at SS after %d delay buffers" \
  $top_mean $lane_mean $step]
