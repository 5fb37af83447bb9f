# ============================================================================
# eco_vt.tcl
# Last timing fixes by threshold-voltage swaps only
# ============================================================================

# The last few misses of a routed block are fixed here without a new
# route: a cell is only swapped to another threshold flavor of the same
# cell, whose footprint and pins are the same, so every wire stays valid.
# Setup paths take the fastest flavor (SL), hold paths the slowest (R).
# Timing is read on sign-off's own extraction, one SPEF a corner.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SPL_ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef_names [dict create slow SS.spef fast FF.spef typical TT.spef]
foreach corner $::env(CORNERS) {
  set spef [file join $::env(SPL_ECO_SPEF_DIR) [dict get $spef_names $corner]]
  if {![file exists $spef]} {
    utl::error FLW 986 "eco_vt: no parasitics for corner $corner at $spef"
  }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SPL_ECO_SDC)
set_propagated_clock [all_clocks]

source $::env(SPL_ROOT)/flow/scripts/clock_procs.tcl
set db    [ord::get_db]
set block [ord::get_db_block]
set setup_margin $::env(SPL_ECO_SETUP_MARGIN)
set hold_margin  $::env(SPL_ECO_HOLD_MARGIN)

# ----------------------------------------------------------------------------
# Candidate cells
# ----------------------------------------------------------------------------

# The same cell in another flavor, or NULL
proc ::spl_vt_master {master flavor} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem current]} {
    return NULL
  }
  if {$current eq $flavor} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem$flavor]
}

# Data-path cells of the reported paths: no register, clock gate, macro or
# clock buffer. The paths are read from the timer's own report, since the
# path objects of find_timing_paths crashed this session (signal 11).
proc ::spl_vt_path_insts {side scene margin} {
  set report [file join $::env(LOG_DIR) eco_vt_paths.rpt]
  report_checks -path_delay $side -scenes [list $scene] -group_path_count 200 \
    -slack_max $margin -no_line_splits > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set block [ord::get_db_block]
  set insts {}
  foreach line $lines {
    if {![regexp {[\^v] (\S+)/(\S+) \((\S+)\)\s*$} $line -> name pin cell]} {
      continue
    }
    if {[string match SDF* $cell] || [string match ICG* $cell] || [string match DLL* $cell] \
          || ![regexp {_ASAP7_75t_} $cell]} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL" || [$inst isBlock] || $inst in $insts} {
      continue
    }
    set clock_output 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_output 1
      }
    }
    if {!$clock_output} {
      lappend insts $inst
    }
  }
  return $insts
}

proc ::spl_worst {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

set slow        [sta::find_scene slow]
set setup_swaps 0
for {set pass 1} {$pass <= 4} {incr pass} {
  utl::info FLW 987 "eco_vt: setup pass $pass, worst setup [format %.1f [::spl_worst max]] ps,\
    worst hold [format %.1f [::spl_worst min]] ps"
  set swapped 0
  foreach inst [::spl_vt_path_insts max $slow $setup_margin] {
    set faster [::spl_vt_master [$inst getMaster] SL]
    if {$faster eq "NULL"} {
      continue
    }
    set before [::spl_worst min]
    set old    [$inst getMaster]
    $inst swapMaster $faster
    # a swap that deepens a hold miss is taken back
    set after [::spl_worst min]
    if {$after < 0 && $after < $before} {
      $inst swapMaster $old
      continue
    }
    incr swapped
  }
  incr setup_swaps $swapped
  if {$swapped == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

set hold_swaps 0
foreach corner $::env(CORNERS) {
  foreach inst [::spl_vt_path_insts min [sta::find_scene $corner] $hold_margin] {
    set slower [::spl_vt_master [$inst getMaster] R]
    if {$slower eq "NULL"} {
      continue
    }
    set before [::spl_worst max]
    set old    [$inst getMaster]
    $inst swapMaster $slower
    # a swap that deepens a setup miss is taken back
    set after [::spl_worst max]
    if {$after < 0 && $after < $before} {
      $inst swapMaster $old
      continue
    }
    incr hold_swaps
  }
}

# A hold miss whose data path has no faster cell left is taken on its
# capture clock: the buffer that drives the register's clock pin, where it
# drives a small leaf such as a port register's balance buffer, moves to
# SL, so that the register is clocked a few ps earlier.
set clock_swaps 0
foreach corner $::env(CORNERS) {
  set report [file join $::env(LOG_DIR) eco_vt_ends_$corner.rpt]
  report_checks -path_delay min -scenes [list [sta::find_scene $corner]] -group_path_count 200 \
    -slack_max 0 -format end > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    if {![regexp {^\s*(\S+)/(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+-[\d.]+} $line -> name pin]} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set driver    [::spl_net_driver $clock_net]
    if {$driver eq "" || [llength [$clock_net getITerms]] > 32} {
      utl::info FLW 985 "eco_vt: $name, clock net [$clock_net getName] left ([llength [$clock_net getITerms]] pins)"
      continue
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      utl::info FLW 985 "eco_vt: $name, clock driver [$buffer getName] is no buffer"
      continue
    }
    set faster [::spl_vt_master [$buffer getMaster] SL]
    if {$faster eq "NULL"} {
      utl::info FLW 985 "eco_vt: $name, clock buffer [$buffer getName] has no faster flavor"
      continue
    }
    set setup_before [::spl_worst max]
    set hold_before  [::spl_worst min]
    set old          [$buffer getMaster]
    $buffer swapMaster $faster
    if {[::spl_worst max] < min(0.0, $setup_before) || [::spl_worst min] < $hold_before} {
      utl::info FLW 985 "eco_vt: $name, clock buffer [$buffer getName] to SL taken back"
      $buffer swapMaster $old
      continue
    }
    utl::info FLW 985 "eco_vt: $name, clock buffer [$buffer getName] to SL"
    incr clock_swaps
  }
}
utl::info FLW 989 "eco_vt: $clock_swaps capture clock buffers to SL for hold"

utl::info FLW 988 "eco_vt: $setup_swaps cells to SL for setup, $hold_swaps cells to R for hold;\
  worst setup [format %.1f [::spl_worst max]] ps, worst hold [format %.1f [::spl_worst min]] ps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(SPL_ECO_FLOW_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(SPL_ECO_FLOW_SDC) $::env(RESULTS_DIR)/6_final.sdc
