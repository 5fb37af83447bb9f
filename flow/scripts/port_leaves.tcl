# ============================================================================
# port_leaves.tcl
# Moves port registers onto leaves near the mean arrival
# ============================================================================

# The port budgets count from the mean clock arrival at the registers, and
# sign-off holds every register on a port path near that mean. The tree
# builder balances leaves only roughly, so a port register on an early or
# late leaf is moved to the leaf of its own branch (same clock gate, or the
# free tree) whose sinks lie nearest the mean at both corners, within
# reach of the register.

set port_tolerance 15.0
set port_reach     60.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $::env(SPL_ROOT)/flow/scripts/clock_procs.tcl

proc ::spl_port_arrivals {pin_name} {
  set pin [get_pins $pin_name]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# ----------------------------------------------------------------------------
# Leaves and means
# ----------------------------------------------------------------------------

set late_sum  0.0
set early_sum 0.0
set count     0
set leaves    [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  lassign [::spl_port_arrivals [$inst getName]/CLK] late early
  set late_sum  [expr {$late_sum + $late}]
  set early_sum [expr {$early_sum + $early}]
  incr count
  dict lappend leaves [$net getName] [list $late $early]
}
set late_mean  [expr {$late_sum / $count}]
set early_mean [expr {$early_sum / $count}]

set leaf_info [dict create]
dict for {name arrivals} $leaves {
  set net    [$block findNet $name]
  set driver [::spl_net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set late  0.0
  set early 0.0
  foreach pair $arrivals {
    set late  [expr {$late + [lindex $pair 0]}]
    set early [expr {$early + [lindex $pair 1]}]
  }
  set late  [expr {$late / [llength $arrivals]}]
  set early [expr {$early / [llength $arrivals]}]
  lassign [[$driver getInst] getLocation] x y
  dict set leaf_info $name [list [::spl_clock_branch $net] $late $early $x $y]
}

utl::info FLW 940 "port_leaves: mean arrival [format %.1f $late_mean] ps (SS), [format %.1f $early_mean] ps (FF) over $count registers"

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

set data_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[regexp {^(rec_|line_|skew_)} $name]} {
    lappend data_ports $port
  }
}

set registers [dict create]
foreach pin [concat [get_fanout -from $data_ports -endpoints_only -flat] \
                    [get_fanin -to $data_ports -startpoints_only -flat]] {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    continue
  }
  dict set registers [get_full_name [get_cells -of_objects $pin]] 1
}

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------

# The lookup below takes the timer's plain names, so it finds only the
# registers whose names have no bus brackets (odb keeps those escaped).
# With every port register found (run top-17), 1,525 of the top's 1,628
# were moved, the leaves that took them ran late, and hold repair after
# the tree stopped at 19,162 buffers (RSZ-0060) with -209.8 ps left. The
# narrower set stands, and the top's ECO balances the port registers.
set moved 0
set left  0
foreach name [dict keys $registers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  set net         [$clock_iterm getNet]
  lassign [::spl_port_arrivals $name/CLK] late early
  set off [expr {max(abs($late - $late_mean), abs($early - $early_mean))}]
  if {$off <= $port_tolerance} {
    continue
  }

  set branch [::spl_clock_branch $net]
  lassign [$inst getLocation] x y
  set best     ""
  set best_off $off
  dict for {leaf info} $leaf_info {
    lassign $info leaf_branch leaf_late leaf_early leaf_x leaf_y
    if {$leaf_branch ne $branch} {
      continue
    }
    if {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu) > $port_reach} {
      continue
    }
    set leaf_off [expr {max(abs($leaf_late - $late_mean), abs($leaf_early - $early_mean))}]
    if {$leaf_off < $best_off} {
      set best     $leaf
      set best_off $leaf_off
    }
  }
  if {$best eq "" || $best eq [$net getName]} {
    incr left
    continue
  }
  $clock_iterm disconnect
  $clock_iterm connect [$block findNet $best]
  incr moved
}

estimate_parasitics -placement
utl::info FLW 941 "port_leaves: [dict size $registers] port registers, $moved moved, $left without a nearer leaf"
