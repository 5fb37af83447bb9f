# ============================================================================
# top_eco_late_ports.tcl
# Late port-register leaves hung on the input net of a nearby leaf
# ============================================================================

# Sourced by top_eco_round1.tcl in the top's first ECO round, on sign-off's
# extraction of the finished top, inside its incremental global route.
#
# The tree stage's leaf balance feeds a port-register leaf from a tap chosen
# on the placement estimate, which cannot see that a wire between the west
# and east columns must run through a channel between two lanes. In run
# top-32 it fed clkbuf_leaf_71_core_clk_regs (15 record-input registers of
# slice 0, west column) from a tap in the east column through two feed
# buffers; the first stood in the channel between lanes 0 and 1 and drove
# 39.6 fF to the second, which then took 103 ps at FF, and sign-off read
# those registers 71.5 ps after the mean at FF (47.6 ps allowed). The ECO
# rounds' port-register pass only delays early registers.
#
# Each leaf buffer with a port register later than the mean by more than
# SPL_ECO_PORT_TOLERANCE at some corner is taken off its input net and hung
# on the input net of the nearest other leaf buffer within the reach under
# the same clock gate (or none) whose registers all lie within a third of
# that tolerance of the mean at every corner, so that it shares that leaf's
# clock path from the root. Feed buffers left without a load on the old
# path are removed. Sign-off's arrivals are read before any change.

source $::env(SPL_ROOT)/flow/scripts/clock_procs.tcl

set ::spl_late(reach) 40.0

proc ::spl_late_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set tolerance [expr {$::env(SPL_ECO_PORT_TOLERANCE) * 1e-12}]
set reach     [expr {$::spl_late(reach) * $dbu}]

lassign [::clock_arrival::measure core_clk] clock_name clock_pins means
set latency [dict create]
dict for {pin corners} $clock_pins {
  dict set latency [sta::get_full_name $pin] $corners
}

# Largest lag and largest distance from the mean, over the corners, of a
# register's clock pin; an empty list for a register of another clock
proc ::spl_late_error {latency means inst} {
  set name [get_full_name [get_pins [$inst getName]/CLK]]
  if {![dict exists $latency $name]} {
    return {}
  }
  set lag  -1.0
  set off  0.0
  dict for {corner time} [dict get $latency $name] {
    set lag [expr {max($lag, $time - [dict get $means $corner])}]
    set off [expr {max($off, abs($time - [dict get $means $corner]))}]
  }
  return [list $lag $off]
}

# The leaf buffer that drives a register's clock pin, or an empty string
proc ::spl_late_leaf {inst} {
  set driver [::spl_net_driver [[$inst findITerm CLK] getNet]]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [[$driver getInst] getName]
}

# Leaf buffers with their registers' worst distance from the mean
set leaf_off [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf  [::spl_late_leaf $inst]
  set error [::spl_late_error $latency $means $inst]
  if {$leaf eq "" || $error eq ""} {
    continue
  }
  lassign $error lag off
  if {![dict exists $leaf_off $leaf] || $off > [dict get $leaf_off $leaf]} {
    dict set leaf_off $leaf $off
  }
}

set late_leaves [dict create]
foreach inst [::spl_port_registers {^(rec_|line_)}] {
  set error [::spl_late_error $latency $means $inst]
  if {$error eq "" || [lindex $error 0] <= $tolerance} {
    continue
  }
  set lag  [lindex $error 0]
  set leaf [::spl_late_leaf $inst]
  if {$leaf eq ""} {
    continue
  }
  if {![dict exists $late_leaves $leaf] || $lag > [dict get $late_leaves $leaf]} {
    dict set late_leaves $leaf $lag
  }
}

set moved   0
set removed 0
dict for {leaf lag} $late_leaves {
  set inst  [$block findInst $leaf]
  set input [::spl_late_input $inst]
  lassign [$inst getLocation] lx ly
  set branch    [::spl_clock_branch [$input getNet]]
  set best      ""
  set best_dist 0
  dict for {other off} $leaf_off {
    if {$other eq $leaf || [dict exists $late_leaves $other] || $off > $tolerance / 3} {
      continue
    }
    set other_inst [$block findInst $other]
    lassign [$other_inst getLocation] ox oy
    set dist [expr {abs($ox - $lx) + abs($oy - $ly)}]
    if {$dist > $reach || ($best ne "" && $dist >= $best_dist)} {
      continue
    }
    set other_input [::spl_late_input $other_inst]
    if {$other_input eq "" || [$other_input getNet] eq [$input getNet]} {
      continue
    }
    # The same clock gate above both (or none), so that the registers keep
    # their clock's gating
    if {[::spl_clock_branch [$other_input getNet]] ne $branch} {
      continue
    }
    set best      $other_input
    set best_dist $dist
  }
  if {$best eq ""} {
    utl::warn FLW 994 "top_eco_late_ports: no leaf near $leaf within [format %.1f [expr {$tolerance / 3 * 1e12}]] ps of the mean"
    continue
  }
  set old_net [$input getNet]
  $input disconnect
  $input connect [$best getNet]
  incr moved
  utl::info FLW 995 "top_eco_late_ports: $leaf ([format %.1f [expr {$lag * 1e12}]] ps late) hung on\
    [[$best getNet] getName], the input of [[$best getInst] getName],\
    [format %.1f [expr {double($best_dist) / $dbu}]] um away"
  # Feed buffers that drove only this leaf
  while {[llength [$old_net getITerms]] == 1} {
    set feed [[lindex [$old_net getITerms] 0] getInst]
    if {![string match spl_leaf_feed_* [$feed getName]]} {
      break
    }
    set next [[::spl_late_input $feed] getNet]
    odb::dbInst_destroy $feed
    odb::dbNet_destroy $old_net
    incr removed
    set old_net $next
  }
}
utl::info FLW 996 "top_eco_late_ports: [dict size $late_leaves] late port-register leaves, $moved hung on\
  a nearby leaf's input, $removed feed buffers removed"
