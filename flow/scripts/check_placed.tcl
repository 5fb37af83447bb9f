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
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures] > 0} {
  puts "CHECK FAIL: [llength $failures] problems"
  exit 1
}
puts "CHECK PASS: $::env(SPL_LEVEL) placed database"
