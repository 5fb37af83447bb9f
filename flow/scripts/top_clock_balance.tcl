# ============================================================================
# top_clock_balance.tcl
# SRAM clock branches on global-route parasitics
# ============================================================================

# Sourced by top_grt_repair.tcl with the global-route parasitics estimated.
# The tree is built on placement estimates, and sign-off of run top-14 read
# 9 registers over the 60 ps clock pin slew limit at TT (66.1 ps at
# u_sample.u_selector.read_index[9]). Their leaf also carries the clock pin
# of a sample SRAM, hung there after the tree (cts_repair.tcl), whose pin
# lay about 60 um from the leaf driver. Each SRAM clock pin is given here a
# branch of its own: a copy of its leaf's driver, fed from the same parent
# net and placed beside that driver, so that the SRAM keeps the leaf's
# depth while the leaf loses the long wire and the pin.

# The port registers are balanced in the ECO stage (eco.tcl) on sign-off's
# extraction. A balance here, on global-route parasitics and with every
# port register found (run top-17), buffered 128 leaves, and the hold
# repair after it stopped at 27,649 buffers (RSZ-0060) with -152.3 ps left.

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
