# ============================================================================
# check_placed.tcl
# CI gate on a placed database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SPL_DB)
read_sdc $::env(SPL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set unconstrained [sta::redirect_string_end]
set unconstrained_count [regexp -all -line {^\s+\S} $unconstrained]
if {$unconstrained_count > 0} {
  puts $unconstrained
  fail "$unconstrained_count unconstrained endpoints"
}

# The flow reads the committed SDC at the floorplan, so an object that
# matches nothing shows there as an STA warning.
set unmatched 0
foreach log [glob -nocomplain $::env(SPL_LOGS)/2_1_floorplan.log] {
  set channel [open $log]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {WARNING STA-[0-9]+\].*'.*' (clock )?not found} $line]} {
      puts $line
      incr unmatched
    }
  }
  close $channel
}
if {$unmatched > 0} {
  fail "$unmatched constraint objects match nothing"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core        [$block getCoreArea]
set grid        [[[ord::get_db] getTech] getManufacturingGrid]
set orientations [expr {$::env(SPL_LEVEL) eq "top" ? {R0 MY MX R180} : {R0 MY}}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" &&
      [$inst getPlacementStatus] ne "FIXED"} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni $orientations} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

set violations [check_placement -verbose]
if {$violations ne "" && $violations > 0} {
  fail "$violations placement violations"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  fail "$floating supply pins are unconnected"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result] || !$result} {
    fail "power grid of $net is not connected ($result)"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $::env(SPL_ROOT)/flow/scripts/clock_root.tcl

# Everything a scan net reaches through buffers and inverters: the SI pin of
# a scan flop, a lane's scan_in pin or a scan_out port.
proc scan_reach {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
      lappend found [list out $index]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {$master eq "spl_lane" && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
      lappend found [list lane $inst $bit]
    } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_reach $output]
      }
    }
  }
  return $found
}

array unset ::clock_roots
set scan_domain [dict create]
set by_register [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    dict set scan_domain $inst [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
    dict set by_register [lindex [split [$inst getName] "\$"] 0] $inst
  }
}

# synchronizer first stages and their own second stages
set second_stage [dict create]
dict for {register inst} $by_register {
  if {[regexp {^(.+)\.stage1((\\\[[0-9]+\\\])?)$} $register -> prefix bit] &&
      [dict exists $by_register "$prefix.stage2$bit"]} {
    dict set second_stage $inst [dict get $by_register "$prefix.stage2$bit"]
  }
}

set on_chain [dict create]
set lengths  [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set hops [scan_reach [$bterm getNet]]

  # a lane's own chain only passes through the top
  if {[llength $hops] == 1 && [lindex $hops 0 0] eq "lane"} {
    lassign [lindex $hops 0] -> lane bit
    set back [scan_reach [[$lane findITerm "scan_out\[$bit\]"] getNet]]
    if {$back ne [list [list out $index]]} {
      fail "scan_in\[$index\] enters [$lane getName] chain $bit, which does not return to scan_out\[$index\]"
    }
    continue
  }

  set chain {}
  set last  "scan_in\[$index\]"
  while {1} {
    if {[llength $hops] != 1} {
      fail "scan chain $index breaks after $last ([llength $hops] successors)"
      break
    }
    lassign [lindex $hops 0] kind target
    if {$kind eq "out"} {
      if {$target != $index} {
        fail "scan chain $index ends at scan_out\[$target\]"
      }
      break
    }
    if {$kind ne "flop" || [dict exists $on_chain $target]} {
      fail "scan chain $index runs into [$target getName] a second time or into a lane"
      break
    }
    dict set on_chain $target $index
    lappend chain $target
    set last   [$target getName]
    set output [[$target findITerm QN] getNet]
    set hops   [expr {$output eq "NULL" ? {} : [scan_reach $output]}]
  }
  if {[llength $chain] == 0} {
    continue
  }

  set domains [lsort -unique [lmap inst $chain {dict get $scan_domain $inst}]]
  if {[llength $domains] != 1 || [lindex $domains 0] eq ""} {
    fail "scan chain $index has clock roots '[join $domains {', '}]'"
  }
  dict lappend lengths [lindex $domains 0] [llength $chain]
  foreach inst $chain next [lrange $chain 1 end] {
    if {![dict exists $second_stage $inst] || $next eq [dict get $second_stage $inst]} {
      continue
    }
    if {$next eq ""} {
      fail "scan chain $index ends on synchronizer first stage [$inst getName]"
    } else {
      fail "synchronizer first stage [$inst getName] is followed by [$next getName] on scan chain $index"
    }
  }
}

set expected_chains [expr {$::env(SPL_LEVEL) eq "top" ? 9 : 8}]
set chain_count     [llength [concat {*}[dict values $lengths]]]
if {$chain_count != $expected_chains} {
  fail "$chain_count scan chains, expected $expected_chains"
}
if {[dict size $on_chain] != [dict size $scan_domain]} {
  fail "[expr {[dict size $scan_domain] - [dict size $on_chain]}] of [dict size $scan_domain] scan flops are on no chain"
}
dict for {domain chain_lengths} $lengths {
  if {[tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths] > 1} {
    fail "$domain scan chains are not balanced ($chain_lengths)"
  }
  puts "scan chains on $domain: $chain_lengths"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures] > 0} {
  puts "CHECK FAIL: [llength $failures] problems"
  exit 1
}
puts "CHECK PASS: $::env(SPL_LEVEL) placed database"
