# ============================================================================
# eco.tcl
# Last fixes on the routed database, routed again in place
# ============================================================================

# Reads the finished database with sign-off's own extraction of it, one
# SPEF a corner (SPL_ECO_SPEF_DIR), and the sign-off functional constraints
# (SPL_ECO_SDC), repairs what a sign-off run of it missed, and routes again
# the nets that changed. The flow's own margins, such as the extra hold
# uncertainty at the SRAMs, are left out here, so that a block that passes
# sign-off is not changed. The result is written as the fill stage of its
# own flow variant, from which the flow's final report and GDS steps run as
# usual with the flow's constraints (SPL_ECO_FLOW_SDC).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SPL_ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
# Sign-off's own extraction, one SPEF a corner, where SPL_ECO_SPEF_DIR names
# a sign-off run's parasitics folder; else the flow's one SPEF for all.
set spef_names [dict create slow SS.spef fast FF.spef typical TT.spef]
foreach corner $::env(CORNERS) {
  if {[info exists ::env(SPL_ECO_SPEF_DIR)] && $::env(SPL_ECO_SPEF_DIR) ne ""} {
    set spef [file join $::env(SPL_ECO_SPEF_DIR) [dict get $spef_names $corner]]
  } else {
    set spef $::env(SPL_ECO_SPEF)
  }
  if {![file exists $spef]} {
    utl::error FLW 976 "eco: no parasitics for corner $corner at $spef"
  }
  read_spef -corner $corner $spef
}
# Nets that the repairs below change are estimated from placement, while
# the others keep the extracted values. Without a source the resizer fell
# back to wire-load models (EST-0027) after its first change.
est::set_parasitics_src placement
# The port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SPL_ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A level's own global-route settings (layers, adjustments), where
# SPL_ECO_GRT_TCL names them
proc ::spl_eco_hook {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    uplevel #0 [list source $::env($name)]
  }
}
::spl_eco_hook SPL_ECO_GRT_TCL

remove_fillers
global_route -start_incremental

# Unchanged cells stay where they are while the new ones are legalized
set fixed {}
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend fixed [$inst getName]
  }
}

# A functional patch, where SPL_ECO_PATCH_TCL names one. Its cells are new
# to the lists above, so they are legalized and their nets routed again.
::spl_eco_hook SPL_ECO_PATCH_TCL

# ----------------------------------------------------------------------------
# Output ports without a buffer
# ----------------------------------------------------------------------------

# A scan output stitched straight to the last flop of its chain
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr port_buffers
      insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4f_ASAP7_75t_R \
        -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_net_$port_buffers
    }
  }
}
utl::info FLW 970 "eco: $port_buffers output ports given a buffer"

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------

# Sign-off holds clock pins to 60 ps at TT. Registers over a fraction of
# that at the typical corner are moved onto a buffer of their own at their
# centre, one for each leaf that has such registers.
set slew_limit 54.0
set typical    [list [sta::find_scene typical]]
set split      [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0]
  set slew   [$vertex slew_scenes_string rise $typical max 0 2]
  if {$slew > $slew_limit} {
    dict lappend split [[[$inst findITerm CLK] getNet] getName] $inst
  }
}
# The registers' clock pins moved onto one new buffer at their centre
proc ::spl_eco_clock_buffer {insts master inst_name net_name} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0
  set sum_y 0
  set pins  {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    lappend pins [get_pins [$inst getName]/CLK]
  }
  set x [expr {double($sum_x) / [llength $insts] / $dbu}]
  set y [expr {double($sum_y) / [llength $insts] / $dbu}]
  insert_buffer -load_pins $pins -buffer_cell $master -location [list $x $y] \
    -buffer_name $inst_name -net_name $net_name
}

set leaf_buffers 0
dict for {leaf insts} $split {
  incr leaf_buffers
  ::spl_eco_clock_buffer $insts BUFx24_ASAP7_75t_L eco_clock_buffer_$leaf_buffers eco_clock_net_$leaf_buffers
}
utl::info FLW 971 "eco: [llength [concat {*}[dict values $split]]] clock pins over $slew_limit ps at TT, $leaf_buffers leaf buffers"

# ----------------------------------------------------------------------------
# Port-register clock arrivals
# ----------------------------------------------------------------------------

# Sign-off holds each register on a record or line port within 5% of the
# period of the mean clock arrival of all registers, at every corner, with
# each arrival taken midway between early and late (the measure that the
# SDC's port budgets use, from the sign-off SDC helpers). Where
# SPL_ECO_PORT_TOLERANCE is set (ps), the port registers of each leaf that
# are early by more than it at some corner, and late at none, are moved
# onto a buffer of their own on that leaf, for a few passes.
set port_clock_buffers 0
if {[info exists ::env(SPL_ECO_PORT_TOLERANCE)] && $::env(SPL_ECO_PORT_TOLERANCE) ne ""} {
  source $::env(SPL_ROOT)/flow/scripts/clock_procs.tcl
  set port_registers [::spl_port_registers {^(rec_|line_)}]
  set tolerance      [expr {$::env(SPL_ECO_PORT_TOLERANCE) * 1e-12}]
  for {set pass 1} {$pass <= 3} {incr pass} {
    lassign [::clock_arrival::measure core_clk] clock_name clock_pins means
    set latency [dict create]
    dict for {pin corners} $clock_pins {
      dict set latency [sta::get_full_name $pin] $corners
    }
    set early  [dict create]
    set spread 0.0
    foreach inst $port_registers {
      set corners [dict get $latency [get_full_name [get_pins [$inst getName]/CLK]]]
      set lead 0.0
      set lag  0.0
      dict for {corner time} $corners {
        set lead [expr {max($lead, [dict get $means $corner] - $time)}]
        set lag  [expr {max($lag, $time - [dict get $means $corner])}]
      }
      set spread [expr {max($spread, $lead, $lag)}]
      if {$lead > $tolerance && $lag < $tolerance / 2} {
        dict lappend early [[[$inst findITerm CLK] getNet] getName] $inst
      }
    }
    utl::info FLW 978 "eco: pass $pass, [llength $port_registers] port registers,\
      farthest [format %.1f [expr {$spread * 1e12}]] ps from the mean,\
      [llength [concat {*}[dict values $early]]] early by more than $::env(SPL_ECO_PORT_TOLERANCE) ps"
    if {[dict size $early] == 0} {
      break
    }
    dict for {leaf insts} $early {
      incr port_clock_buffers
      ::spl_eco_clock_buffer $insts BUFx4_ASAP7_75t_R eco_port_clock_$port_clock_buffers \
        eco_port_clock_net_$port_clock_buffers
    }
  }
}
utl::info FLW 979 "eco: $port_clock_buffers port-register clock buffers"

# ----------------------------------------------------------------------------
# Hardened block inputs
# ----------------------------------------------------------------------------

# The timer sets no slew limit on the pins of a hardened block, so neither
# repair_design nor sign-off's electrical check sees a long top wire into
# one. Run top-16 had 745 ps of slew at lane 0's record pins, where the
# lane's first buffer then took 142 ps, and the lane view, read at that
# slew, was 180 ps optimistic against flat timing. Where
# SPL_ECO_BLOCK_PIN_SLEW is set (ps), each block input over it gets a
# buffer just outside the block edge beside the pin.
set block_pin_buffers 0
if {[info exists ::env(SPL_ECO_BLOCK_PIN_SLEW)] && $::env(SPL_ECO_BLOCK_PIN_SLEW) ne ""} {
  set worst_block_slew 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set pin  [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set worst_block_slew [expr {max($worst_block_slew, $slew)}]
      if {$slew <= $::env(SPL_ECO_BLOCK_PIN_SLEW)} {
        continue
      }
      # Beside the pin, 2 um outside the nearest block edge
      lassign [$iterm getAvgXY] found x y
      set gaps [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
                     [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
      set side [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
      set step [expr {2 * $dbu}]
      switch $side {
        west  { set x [expr {[$box xMin] - $step}] }
        east  { set x [expr {[$box xMax] + $step}] }
        south { set y [expr {[$box yMin] - $step}] }
        north { set y [expr {[$box yMax] + $step}] }
      }
      incr block_pin_buffers
      insert_buffer -load_pins [list $pin] -buffer_cell BUFx4f_ASAP7_75t_R \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_block_pin_buffer_$block_pin_buffers -net_name eco_block_pin_net_$block_pin_buffers
    }
  }
  utl::info FLW 982 "eco: $block_pin_buffers block input pins over $::env(SPL_ECO_BLOCK_PIN_SLEW) ps given a\
    buffer, worst [format %.1f $worst_block_slew] ps before"
}

# ----------------------------------------------------------------------------
# Slew, capacitance and setup
# ----------------------------------------------------------------------------

# Where SPL_ECO_DESIGN_MARGIN is set (percent), slew and capacitance are
# repaired to that margin below their limits, and where SPL_ECO_SETUP_MARGIN
# is set (ps), setup is repaired to it, both on sign-off's extraction.
if {[info exists ::env(SPL_ECO_DESIGN_MARGIN)] && $::env(SPL_ECO_DESIGN_MARGIN) ne ""} {
  repair_design -slew_margin $::env(SPL_ECO_DESIGN_MARGIN) -cap_margin $::env(SPL_ECO_DESIGN_MARGIN) -verbose
}
# On a routed top the second round stopped in the router's incremental
# update (GRT-0703, no segment at the pin position) after a pin swap and a
# buffer removal, which reconnect routed nets, so setup repair resizes and
# buffers only.
if {[info exists ::env(SPL_ECO_SETUP_MARGIN)] && $::env(SPL_ECO_SETUP_MARGIN) ne ""} {
  repair_timing -setup -setup_margin $::env(SPL_ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal -verbose
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

repair_timing -hold -hold_margin $::env(SPL_ECO_HOLD_MARGIN) -verbose

# Slack as the repairs leave it, extracted nets beside estimated new ones
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Legalize and route the changes
# ----------------------------------------------------------------------------

# A resized cell can overlap its neighbours, so it is legalized too
set locked {}
foreach name $fixed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [dict get $old_insts $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The new cells keep a site free on each side. This was meant against
# DRT-1231, a pin without an access point, but it did not prevent one on
# an untouched scan-enable pin in run lane-08; the retry below handles it.
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Every net that reaches a new or resized cell loses its wires, so that the
# router draws it again from its new guides.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_insts $name] && [dict get $old_insts $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 974 "eco: [dict size $touched] nets touched, wires of $destroyed destroyed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(SPL_ECO_TOP_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(SPL_ECO_TOP_LAYER)
# A level's own settings ahead of the detailed route, where
# SPL_ECO_DRT_TCL names them
::spl_eco_hook SPL_ECO_DRT_TCL

# In this session the router assigns tracks to the guides of every net and
# reads the old wires beside them (run lane-11: 988 violations after its
# first pass for 8 touched nets), and it stopped on DRT-1231, a pin without
# an access point, on three flops 40 um from the nearest new cell, the same
# three whatever the number of hold buffers. With SPL_ECO_REROUTE = all the
# wires of every signal net are destroyed here and the nets are routed
# again from their guides, as the flow's own detailed route does.
if {[info exists ::env(SPL_ECO_REROUTE)] && $::env(SPL_ECO_REROUTE) eq "all" && [dict size $touched] > 0} {
  set destroyed_all 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed_all
    }
  }
  utl::info FLW 977 "eco: wires of all $destroyed_all routed signal nets destroyed"
}

# The router can stop on a pin with no access point (DRT-1231) on a net
# that the ECO did not touch. That net's wires are destroyed and the route
# is started again, a few times at most.
# With nothing changed, the routed wires stand as they are.
set attempts [expr {[dict size $touched] > 0 ? 6 : 0}]
if {$attempts == 0} {
  utl::info FLW 975 "eco: no change, detailed route skipped"
}
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    break
  }
  # The error's text goes to the log only; the Tcl message is its ID.
  set log_text ""
  set log_name [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  if {[file exists $log_name]} {
    set log_file [open $log_name]
    set log_text [read $log_file]
    close $log_file
  }
  set found [regexp -all -inline {Pin (\S+) does not have access point} "$message\n$log_text"]
  if {$attempt == $attempts || [llength $found] == 0} {
    utl::error FLW 972 "eco: detailed route failed: $message"
  }
  # Every pin that the router has named so far loses its net's wires: an
  # attempt can name two pins, and run lane-11 took only the last one, so
  # the other failed again in the next attempt.
  foreach {match pin_name} $found {
    set split [string last / $pin_name]
    set inst  [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    set net   [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      utl::warn FLW 973 "eco: no access point on $pin_name, routing again without the wires of [$net getName]"
    }
  }
}

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(SPL_ECO_FLOW_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(SPL_ECO_FLOW_SDC) $::env(RESULTS_DIR)/6_final.sdc
