# ============================================================================
# top_leaf_balance.tcl
# Port-register leaves of the top's tree taken to the mean by their feed
# ============================================================================

# The tree builder spreads the top's registers over about 110 ps at SS
# (525 to 635 ps in run top-26), since its last levels reach the ends of
# the west column and the north end through long wires, which its own
# wire repair then buffers after the balance. Sign-off holds every port
# register within 5% of the period (47.6 ps) of the mean at each corner,
# and each port register later than the mean costs a hold buffer chain on
# its input. In run top-26, 20 record-input port registers (leaves at the
# south and north ends of the west column) and 18 line-output ones (the
# read pointer copies) lay more than 47.6 ps after the mean at SS.
#
# Each leaf buffer that clocks a record-input or line-output port register
# and whose registers lie off their clock's mean by more than the
# tolerance at SS is fed again: from a chain of feed buffers beside a tap
# net of the branch that it is on (the gate above it, or the free tree),
# chosen so that its registers come nearest the mean. The builder's dummy
# loads on a leaf are left where they are. A leaf keeps its place, master
# and registers, so neighbours on it stay together, and the feed chain
# keeps the long wire off the tap net. Leaves still off after a pass are
# fed again with the error measured on that pass, and one that ends worse
# than before goes back to its best state.
#
# Only the port registers' leaves are fed. Fed from distant taps, a leaf
# shares less of its clock path with its neighbours, and the timer's
# reconvergence credit shrinks with it: a balance of every leaf and clock
# gate on run top-26's placement took 155 of 592 leaves to 26 but raised
# the hold buffers after the tree from 3,835 to 5,898 (run top-27).
# Nets on a leaf's own path to the root, which keep that credit, lay too
# far or too early: 50 record-input registers ended beyond the limit.

# Run before cts_repair.tcl, whose lane trunk and port budgets then count
# from the balanced mean.

# Hook scripts are sourced inside a procedure, so the settings that the
# procedures below read are global.
set ::spl_balance(tolerance) 15.0
set ::spl_balance(reach)     250.0
set ::spl_balance(max_feed)  4

source $::env(SPL_ROOT)/flow/scripts/clock_procs.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The input net of a buffer or clock gate on the clock path
proc ::spl_balance_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[$net getSigType] eq "CLOCK"} {
        return $net
      }
    }
  }
  return ""
}

proc ::spl_balance_pin {inst name} {
  return [get_pins [$inst getName]/$name]
}

# The clock port above a net, through buffers and clock gates
proc ::spl_balance_root {net} {
  while {1} {
    set driver [::spl_net_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set upstream [::spl_balance_input [$driver getInst]]
    if {$upstream eq ""} {
      return [$net getName]
    }
    set net $upstream
  }
}

# Mean late (SS) and early (FF) arrival of the top's registers, for each
# clock port: root -> {late early count}
proc ::spl_balance_means {} {
  set sums [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set root [::spl_balance_root [[$inst findITerm CLK] getNet]]
    set pin  [::spl_balance_pin $inst CLK]
    if {![dict exists $sums $root]} {
      dict set sums $root {0.0 0.0 0}
    }
    lassign [dict get $sums $root] late early count
    dict set sums $root [list [expr {$late + [get_property $pin arrival_max_rise]}] \
                              [expr {$early + [get_property $pin arrival_min_rise]}] [incr count]]
  }
  return [dict map {root sum} $sums {
    lassign $sum late early count
    list [expr {$late / $count}] [expr {$early / $count}] $count
  }]
}

proc ::spl_balance_report {means} {
  set words {}
  dict for {root mean} $means {
    lassign $mean late early count
    lappend words [format "%s %.1f ps (SS), %.1f ps (FF) over %d registers" $root $late $early $count]
  }
  return [join $words {; }]
}

# A load that drives nothing: the builder's dummy loads (inverters whose
# output is left open), which trim a leaf's delay
proc ::spl_balance_dummy {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          return 0
        }
      }
      if {[llength [[$iterm getNet] getBTerms]] > 0} {
        return 0
      }
    }
  }
  return 1
}

# Units fed again: {inst input_pin {sink_insts} clock_port_net}.
# Leaves: buffers whose loads are registers (hung SRAM clock pins and the
# builder's dummy loads aside) only.
proc ::spl_balance_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set sinks {}
    set pure  1
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match SDF* [$master getName]]} {
        lappend sinks [$iterm getInst]
      } elseif {![$master isBlock] && ![::spl_balance_dummy [$iterm getInst]]} {
        set pure 0
      }
    }
    if {$pure && [llength $sinks] > 0} {
      lappend leaves [list $inst A $sinks [::spl_balance_root [$output getNet]]]
    }
  }
  return $leaves
}

proc ::spl_balance_sink_mean {sinks} {
  set late  0.0
  set early 0.0
  foreach inst $sinks {
    set pin   [::spl_balance_pin $inst CLK]
    set late  [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  return [list [expr {$late / [llength $sinks]}] [expr {$early / [llength $sinks]}]]
}

# Tap candidates by branch: {net x y late_arrival}. Nets of the register
# trees and of the clock gates' feed; the lane trunk and its delay buffers
# are balanced against the lanes and stay as they are.
proc ::spl_balance_taps {leaf_names} {
  set taps [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]] || [dict exists $leaf_names $name]} {
      continue
    }
    if {[string match lane_clock_* $name] || [string match clock_delay_* $name] || [string match spl_leaf_feed_* $name]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set net [$output getNet]
    lassign [$inst getLocation] x y
    dict lappend taps [::spl_clock_branch $net] \
      [list $net $x $y [get_property [::spl_balance_pin $inst Y] arrival_max_rise]]
  }
  return $taps
}

# ----------------------------------------------------------------------------
# Delay model
# ----------------------------------------------------------------------------

# A feed buffer and the wire from the tap to the leaf, at SS, for the first
# choice; later passes add the error measured on the leaf itself. The
# builder's own delay buffers (BUFx24, one load) took 25.3 ps each at SS in
# run top-26, and its buffered M5 wires about 0.3 ps a micron.
set feed_master               [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set ::spl_balance(feed_delay) 25.3
set ::spl_balance(wire_delay) 0.3

proc ::spl_balance_choose {candidates leaf_x leaf_y target leaf_delay error} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best      ""
  set best_miss 1e18
  foreach tap $candidates {
    lassign $tap net x y arrival
    set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]
    if {$distance > $::spl_balance(reach)} {
      continue
    }
    for {set feeds 1} {$feeds <= $::spl_balance(max_feed)} {incr feeds} {
      set predicted [expr {$arrival + $feeds * $::spl_balance(feed_delay) + $::spl_balance(wire_delay) * $distance
                                 + $leaf_delay + $error}]
      set miss [expr {abs($predicted - $target)}]
      if {$miss < $best_miss} {
        set best_miss $miss
        set best      [list $net $feeds $predicted]
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------

# Takes out a unit's feed chain and, with a tap net, feeds the unit from a
# new chain of the given length beside the tap's driver; without one, the
# unit goes back to its original net. Returns the feed buffers' names.
proc ::spl_balance_feed {inst pin_name old_feeds tap_net feeds original} {
  set block [ord::get_db_block]
  set input [$inst findITerm $pin_name]
  $input disconnect
  set old_nets {}
  foreach feed_name $old_feeds {
    set feed [$block findInst $feed_name]
    lappend old_nets [[$feed findITerm Y] getNet]
    odb::dbInst_destroy $feed
  }
  foreach out $old_nets {
    if {$out ne "NULL" && [llength [$out getITerms]] == 0} {
      odb::dbNet_destroy $out
    }
  }
  if {$tap_net eq ""} {
    $input connect $original
    return {}
  }
  # The feed buffers stand at equal steps on the line from the tap's
  # driver to the unit, so that no feed wire is longer than the distance
  # over the number of feeds plus one. Stacked beside the tap, the last
  # feed drives the whole distance: in run top-31 spl_leaf_feed_276
  # drove 198 um (41.9 fF) to clkbuf_leaf_2_core_clk_regs, a leaf of
  # record-input registers of slice 3, which then took 143 ps at FF (its
  # neighbours about 20 ps).
  lassign [[[::spl_net_driver $tap_net] getInst] getLocation] tx ty
  lassign [$inst getLocation] ux uy
  set net   $tap_net
  set names {}
  for {set k 0} {$k < $feeds} {incr k} {
    set serial [incr ::spl_balance(serial)]
    set step   [expr {($k + 1.0) / ($feeds + 1)}]
    set fx     [expr {round($tx + $step * ($ux - $tx))}]
    set fy     [expr {round($ty + $step * ($uy - $ty))}]
    set net [::spl_clock_buffer $::spl_balance(feed_master) $net $fx $fy spl_leaf_feed_$serial \
               spl_leaf_feed_net_$serial]
    lappend names spl_leaf_feed_$serial
  }
  $input connect $net
  return $names
}

# Units off their clock's mean by more than the tolerance at SS, and the
# worst miss
proc ::spl_balance_off {means units} {
  set off   0
  set worst 0.0
  foreach unit $units {
    lassign $unit inst pin_name sinks root
    lassign [::spl_balance_sink_mean $sinks] late early
    set miss  [expr {abs($late - [lindex [dict get $means $root] 0])}]
    set worst [expr {max($worst, $miss)}]
    if {$miss > $::spl_balance(tolerance)} {
      incr off
    }
  }
  return [list $off $worst]
}

# Feeds the units again over the given passes; each unit's taps are the
# nets of the branch that its input is on (outside the unit's own subtree).
# A unit that ends worse than a state it had before goes back to that
# state. Returns the number of units fed.
proc ::spl_balance_units {units passes label exclude} {
  set original [dict create]
  foreach unit $units {
    lassign $unit inst pin_name
    dict set original [$inst getName] [[$inst findITerm $pin_name] getNet]
  }
  set means [::spl_balance_means]
  lassign [::spl_balance_off $means $units] off worst
  utl::info FLW 915 [format "top_leaf_balance: %s; %d of %d %s off their clock's mean by more than %.0f ps\
    at SS, worst %.1f ps" [::spl_balance_report $means] $off [llength $units] $label \
    $::spl_balance(tolerance) $worst]

  # name -> {feed names, predicted arrival, unit delay, tap net, feeds}
  set fed  [dict create]
  # name -> {miss, tap net or "", feeds} of the unit's best state
  set best [dict create]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set taps    [::spl_balance_taps $exclude]
    set changed 0
    foreach unit $units {
      lassign $unit inst pin_name sinks root
      set name      [$inst getName]
      set late_mean [lindex [dict get $means $root] 0]
      lassign [::spl_balance_sink_mean $sinks] late early
      set miss [expr {abs($late - $late_mean)}]
      set now  [expr {[dict exists $fed $name] ? [lrange [dict get $fed $name] 3 4] : {"" 0}}]
      if {![dict exists $best $name] || $miss < [lindex [dict get $best $name] 0]} {
        dict set best $name [list $miss {*}$now]
      }
      if {$miss <= $::spl_balance(tolerance)} {
        continue
      }
      set branch [::spl_clock_branch [dict get $original $name]]
      if {![dict exists $taps $branch]} {
        continue
      }
      set taps_here [dict get $taps $branch]
      # The unit's own delay (from its input to its registers) is taken as
      # it stands before its first feed; a later pass adds the error between
      # the arrival predicted for the feed and the one measured.
      set old_feeds {}
      set error     0.0
      if {[dict exists $fed $name]} {
        lassign [dict get $fed $name] old_feeds predicted unit_delay
        set error [expr {$late - $predicted}]
      } else {
        set unit_delay [expr {$late - [get_property [::spl_balance_pin $inst $pin_name] arrival_max_rise]}]
      }
      lassign [$inst getLocation] ux uy
      set choice [::spl_balance_choose $taps_here $ux $uy $late_mean $unit_delay $error]
      if {$choice eq ""} {
        continue
      }
      lassign $choice tap_net feeds predicted
      set predicted [expr {$predicted - $error}]
      set names [::spl_balance_feed $inst $pin_name $old_feeds $tap_net $feeds [dict get $original $name]]
      dict set fed $name [list $names $predicted $unit_delay $tap_net $feeds]
      incr changed
    }
    estimate_parasitics -placement
    set means [::spl_balance_means]
    utl::info FLW 916 [format "top_leaf_balance: %s pass %d fed %d" $label $pass $changed]
    if {$changed == 0} {
      break
    }
  }

  set restored 0
  foreach unit $units {
    lassign $unit inst pin_name sinks root
    set name [$inst getName]
    if {![dict exists $fed $name]} {
      continue
    }
    lassign [::spl_balance_sink_mean $sinks] late early
    set miss [expr {abs($late - [lindex [dict get $means $root] 0])}]
    lassign [dict get $best $name] best_miss tap_net feeds
    if {$best_miss >= $miss - 0.5} {
      continue
    }
    set names [::spl_balance_feed $inst $pin_name [lindex [dict get $fed $name] 0] $tap_net $feeds \
                 [dict get $original $name]]
    if {$tap_net eq ""} {
      dict unset fed $name
    } else {
      dict set fed $name [list $names 0.0 0.0 $tap_net $feeds]
    }
    incr restored
  }
  if {$restored > 0} {
    estimate_parasitics -placement
    set means [::spl_balance_means]
  }
  set feeds_total 0
  dict for {name entry} $fed {
    incr feeds_total [llength [lindex $entry 0]]
  }
  lassign [::spl_balance_off $means $units] off worst
  utl::info FLW 917 [format "top_leaf_balance: %d %s fed again by %d feed buffers (%d taken back to their best\
    state); %d off their clock's mean by more than %.0f ps at SS, worst %.1f ps" [dict size $fed] $label \
    $feeds_total $restored $off $::spl_balance(tolerance) $worst]
  return [dict size $fed]
}

set ::spl_balance(serial)      0
set ::spl_balance(feed_master) $feed_master

# The leaves of the core clock's port registers (record input and line
# output), whose arrival sign-off bounds
set ports [dict create]
foreach inst [::spl_port_registers {^(rec_|line_)}] {
  dict set ports [$inst getName] 1
}
set leaves     {}
set leaf_names [dict create]
foreach unit [::spl_balance_leaves] {
  dict set leaf_names [[lindex $unit 0] getName] 1
  foreach sink [lindex $unit 2] {
    if {[dict exists $ports [$sink getName]]} {
      lappend leaves $unit
      break
    }
  }
}
::spl_balance_units $leaves 4 "port register leaves" $leaf_names
