# ============================================================================
# top_clock_balance.tcl
# SRAM clock branches and port-register arrivals on global-route parasitics
# ============================================================================

# Sourced by top_grt_repair.tcl with the global-route parasitics estimated.
# The tree is built on placement estimates, and sign-off of run top-14 read
# the routed clock differently in two places:
#
# - Clock pin slew: 9 registers over the 60 ps limit at TT (66.1 ps at
#   u_sample.u_selector.read_index[9]). Their leaf also carries the clock
#   pin of a sample SRAM, hung there after the tree (cts_repair.tcl), whose
#   pin lay about 60 um from the leaf driver. Each SRAM clock pin is given
#   here a branch of its own: a copy of its leaf's driver, fed from the same
#   parent net and placed beside that driver, so that the SRAM keeps the
#   leaf's depth while the leaf loses the long wire and the pin.
# - Port skew: 141 of 1,593 port registers more than 47.6 ps from their
#   mean arrival at SS, all early (the record-input slot registers along
#   the west edge at 514 ps against a mean of 590 ps). Port registers that
#   arrive early by more than a tolerance get a clock buffer of their own
#   behind their leaf, a pass at a time, with the parasitics estimated again
#   from an incremental global route after each pass.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $::env(SPL_ROOT)/flow/scripts/clock_procs.tcl

# Buffers are made and pins moved with odb inside an incremental global
# route, and supplies are joined only after it. A net made before
# -start_incremental crashed the router in detailed_placement (addDirtyNet),
# and insert_buffer stopped on the global-route parasitics (EST-0104).
proc ::spl_balance_buffer {master_name driver_net pins x y name} {
  set master [[ord::get_db] findMaster $master_name]
  set net    [::spl_clock_buffer $master $driver_net $x $y spl_${name}_buffer spl_${name}_net]
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

proc ::spl_balance_close {} {
  detailed_placement
  global_route -end_incremental
  global_connect
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# SRAM clock pins on a branch of their own
# ----------------------------------------------------------------------------

set branches 0
global_route -start_incremental
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set leaf   [$iterm getNet]
    set driver [::spl_net_driver $leaf]
    if {$driver eq "" || [llength [$leaf getITerms]] <= 2} {
      continue
    }
    set leaf_buffer [$driver getInst]
    if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
      continue
    }
    set parent ""
    foreach input [$leaf_buffer getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set parent [$input getNet]
      }
    }
    if {$parent eq ""} {
      continue
    }
    incr branches
    lassign [$leaf_buffer getLocation] x y
    ::spl_balance_buffer [[$leaf_buffer getMaster] getName] $parent [list $iterm] $x $y sram_clock_$branches
  }
}
::spl_balance_close
utl::info FLW 990 "top_clock_balance: $branches SRAM clock pins given a branch of their own"

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# The registers on the record and line ports (core_clk), as in
# port_leaves.tcl; the skew ports are on host_clk.
set port_registers [::spl_port_registers {^(rec_|line_)}]

# Early by more than this (ps, at SS) gets a buffer; one BUFx4 on a leaf of
# a few registers adds 15 to 25 ps there.
set port_tolerance 20.0
set port_passes    4
set port_buffers   0

for {set pass 1} {$pass <= $port_passes} {incr pass} {
  set sum 0.0
  foreach inst $port_registers {
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
  }
  set mean [expr {$sum / [llength $port_registers]}]

  set early  [dict create]
  set late   0
  set spread 0.0
  foreach inst $port_registers {
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    set spread  [expr {max($spread, abs($arrival - $mean))}]
    if {$mean - $arrival > $port_tolerance} {
      dict lappend early [[[$inst findITerm CLK] getNet] getName] $inst
    } elseif {$arrival - $mean > $port_tolerance} {
      incr late
    }
  }
  utl::info FLW 991 "top_clock_balance: pass $pass, [llength $port_registers] port registers,\
    mean [format %.1f $mean] ps, farthest [format %.1f $spread] ps, [llength [concat {*}[dict values $early]]]\
    early and $late late by more than $port_tolerance ps"
  if {[dict size $early] == 0} {
    break
  }

  global_route -start_incremental
  dict for {leaf insts} $early {
    set pins  {}
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lappend pins [$inst findITerm CLK]
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    incr port_buffers
    set count [llength $insts]
    ::spl_balance_buffer BUFx4_ASAP7_75t_R [$block findNet $leaf] $pins \
      [expr {$sum_x / $count}] [expr {$sum_y / $count}] port_clock_$port_buffers
  }
  ::spl_balance_close
}
utl::info FLW 992 "top_clock_balance: $port_buffers port clock buffers"

# A port register brought up to the mean is captured later than when hold
# was repaired. Hold is repaired again on placement estimates, which the
# resizer accepts after the odb edits; a refusal is logged and left to
# sign-off.
if {$port_buffers > 0} {
  estimate_parasitics -placement
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(SPL_REPAIR_ARGS)} message]} {
    utl::warn FLW 994 "top_clock_balance: hold repair after the balance stopped: $message"
  } else {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    global_connect
  }
}

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------

# Reported here; the limit is sign-off's at TT, and SS slews run higher.
set slew_report 60.0
set slow [list [sta::find_scene slow]]
set over 0
set worst 0.0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0]
  set slew   [$vertex slew_scenes_string rise $slow max 0 2]
  set worst  [expr {max($worst, $slew)}]
  if {$slew > $slew_report} {
    incr over
  }
}
utl::info FLW 993 "top_clock_balance: $over clock pins over $slew_report ps at SS, worst [format %.1f $worst] ps"
