# ============================================================================
# check_floorplan.tcl
# Floorplan rules on a placed level database
# ============================================================================

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

set rules {inputs utilization keepout pin_sides orientation pin_edge layers outline channels scan_ports}
foreach rule $rules {
  set failures($rule) 0
  set detail($rule)   ""
}

proc fail {rule message} {
  incr ::failures($rule)
  puts "FAIL $rule: $message"
}

proc note {rule text} {
  set ::detail($rule) $text
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail inputs "setting $name is not given"
    return ""
  }
  return [string trim $::env($name)]
}

proc number {name text} {
  if {![string is double -strict $text]} {
    fail inputs "cannot parse $name = '$text'"
    return 0.0
  }
  return $text
}

# Rules listed as open items in the pending file still run and print, but
# do not fail the check, in the same way as open items of signoff
proc open_items {} {
  set items {}
  set file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "signoff/pending"}]
  if {![file exists $file]} {
    return $items
  }
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {[string match "check_floorplan/*" $key]} {
      lappend items $key
    }
  }
  close $handle
  return $items
}

proc finish {} {
  set level [expr {[info exists ::level] ? $::level : "none"}]
  set items [open_items]
  puts ""
  puts [format "%-12s %-6s %s" rule result detail]
  set total 0
  set open  0
  foreach rule $::rules {
    set key "check_floorplan/$level/$rule"
    if {$::failures($rule) == 0} {
      set result PASS
      if {$key in $items} {
        set result FAIL
        incr total
        puts "FAIL $rule: nothing fails under the pending row $key, so the row must be removed"
      }
    } elseif {$key in $items && $rule ne "inputs"} {
      set result OPEN
      incr open
    } else {
      set result FAIL
      incr total $::failures($rule)
    }
    puts [format "%-12s %-6s %s" $rule $result $::detail($rule)]
  }
  if {$total} {
    puts "FLOORPLAN FAIL ($total faults)"
    exit 1
  }
  if {$open} {
    puts "FLOORPLAN OPEN ($open rules pending)"
    exit 0
  }
  puts "FLOORPLAN PASS"
  exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set level [setting LEVEL]
if {$level ni {spl_lane spl_top}} {
  fail inputs "LEVEL must be spl_lane or spl_top, not '$level'"
  finish
}

set max_layer   [setting MAX_ROUTING_LAYER]
set halo_x_um   [number MACRO_ROWS_HALO_X [setting MACRO_ROWS_HALO_X]]
set halo_y_um   [number MACRO_ROWS_HALO_Y [setting MACRO_ROWS_HALO_Y]]
set scan_side   south
if {[info exists ::env(SCAN_PIN_SIDE)] && $::env(SCAN_PIN_SIDE) ne ""} {
  set scan_side $::env(SCAN_PIN_SIDE)
}

if {[info exists ::env(ODB_FILE)] && $::env(ODB_FILE) ne ""} {
  if {![file exists $::env(ODB_FILE)]} {
    fail inputs "database $::env(ODB_FILE) not found"
    finish
  }
  read_db $::env(ODB_FILE)
} elseif {[info exists ::env(DEF_FILE)] && $::env(DEF_FILE) ne ""} {
  set lefs [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]]
  foreach file [concat $lefs $::env(DEF_FILE)] {
    if {![file exists $file]} {
      fail inputs "$file not found"
      finish
    }
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
} else {
  fail inputs "neither ODB_FILE nor DEF_FILE is given"
  finish
}

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  fail inputs "database does not hold $level"
  finish
}
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set core [$block getCoreArea]
if {[$core dx] == 0 || [$core dy] == 0} {
  fail inputs "database has no rows, so no core area"
  finish
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Macros and placed standard cells
set macros {}
set cells  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] || [$master isEndCap]} {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Physical-only cells (taps, fillers) are left out, to match the utilization
# that the floorplan was sized for
set used_area 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [$master isEndCap]} {
    continue
  }
  set used_area [expr {$used_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used_area / $core_area}]
note utilization [format "%.1f %% of %.0f um2" $utilization $core_area]

if {$level eq "spl_lane" && abs($utilization - 55.0) > 3.0} {
  fail utilization [format "%.1f %% is outside 55 +- 3 %%" $utilization]
}

# ----------------------------------------------------------------------------
# Macro keep-outs
# ----------------------------------------------------------------------------

if {$halo_x_um <= 0 || $halo_y_um <= 0} {
  fail keepout "macro halo $halo_x_um x $halo_y_um um is not positive"
}

set halo_x [expr {round($halo_x_um * $dbu)}]
set halo_y [expr {round($halo_y_um * $dbu)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach cell $cells {
    if {[$cell getPlacementStatus] eq "UNPLACED" || [$cell getPlacementStatus] eq "NONE"} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      fail keepout "[$cell getName] lies inside the halo of [$macro getName]"
      incr intruders
    }
  }
}
note keepout "[llength $macros] macros, halo $halo_x_um x $halo_y_um um, $intruders cells inside"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set side_rules(spl_lane) [list rec_* west core_clk west line_* east skew_* north scan_* $scan_side]
set side_rules(spl_top)  [list rec_* west core_clk west line_* east skew_* north host_clk north \
                              {scan_in\[8\]} north {scan_out\[8\]} north \
                              scan_* $scan_side test_mode $scan_side]

proc pin_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  return $boxes
}

# Side of the die edge that a pin touches, or "none"
proc edge_side {box} {
  set slack [expr {$::dbu / 2}]
  if {[$box xMin] - [$::die xMin] <= $slack} { return west }
  if {[$::die xMax] - [$box xMax] <= $slack} { return east }
  if {[$::die yMax] - [$box yMax] <= $slack} { return north }
  if {[$box yMin] - [$::die yMin] <= $slack} { return south }
  return none
}

set checked 0
set free    {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name  [$bterm getName]
  set boxes [pin_box $bterm]
  if {[llength $boxes] == 0} {
    fail pin_sides "$name is not placed"
    continue
  }
  set side [edge_side [lindex $boxes 0]]
  set want ""
  foreach {pattern rule_side} $side_rules($level) {
    if {[string match $pattern $name]} {
      set want $rule_side
      break
    }
  }
  if {$want eq ""} {
    lappend free $name
    if {$side eq "none"} {
      fail pin_sides "$name is not on the die edge"
    }
    continue
  }
  incr checked
  if {$side eq "none"} {
    fail pin_sides "$name is not on the die edge"
  } elseif {$side ne $want} {
    fail pin_sides "$name is on the $side edge, expected $want"
  }
}
note pin_sides "$checked pins by rule, free: [join $free { }]"

# ----------------------------------------------------------------------------
# Macro orientation and pin edge
# ----------------------------------------------------------------------------

# A FinFET macro keeps its poly direction, so quarter turns are not legal
set channel_min_um 5.0
set channel_min    [expr {round($channel_min_um * $dbu)}]

foreach macro $macros {
  set name   [$macro getName]
  set orient [$macro getOrient]
  if {$orient ni {R0 MY MX R180}} {
    fail orientation "$name is placed $orient"
  }

  # Edge that holds every signal pin, if there is one
  set box   [$macro getBBox]
  set edges {}
  set span_min {}
  set span_max {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set distance [dict create \
      west  [expr {[$pin xMin] - [$box xMin]}] \
      east  [expr {[$box xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$box yMin]}] \
      north [expr {[$box yMax] - [$pin yMax]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    if {$nearest ni $edges} {
      lappend edges $nearest
    }
    if {$nearest in {west east}} {
      lappend span_min [$pin yMin]
      lappend span_max [$pin yMax]
    } else {
      lappend span_min [$pin xMin]
      lappend span_max [$pin xMax]
    }
  }
  if {[llength $edges] != 1} {
    continue
  }
  set edge [lindex $edges 0]
  set low  [tcl::mathfunc::min {*}$span_min]
  set high [tcl::mathfunc::max {*}$span_max]

  # Strip of core in front of the pins that must stay free of macros
  switch $edge {
    west  { set strip [list [expr {[$box xMin] - $channel_min}] $low [$box xMin] $high] }
    east  { set strip [list [$box xMax] $low [expr {[$box xMax] + $channel_min}] $high] }
    south { set strip [list $low [expr {[$box yMin] - $channel_min}] $high [$box yMin]] }
    north { set strip [list $low [$box yMax] $high [expr {[$box yMax] + $channel_min}]] }
  }
  lassign $strip sx0 sy0 sx1 sy1
  if {$sx0 < [$core xMin] || $sy0 < [$core yMin] || $sx1 > [$core xMax] || $sy1 > [$core yMax]} {
    fail pin_edge "$name ($orient) has its pins on the $edge edge, facing the core boundary"
    continue
  }
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] > $sx0 && [$other_box xMin] < $sx1 && [$other_box yMax] > $sy0 && [$other_box yMin] < $sy1} {
      fail pin_edge "$name ($orient) has its pins on the $edge edge, blocked by [$other getName]"
    }
  }
}
note orientation "[llength $macros] macros"
note pin_edge "free channel of $channel_min_um um in front of each pin edge"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set allowed [expr {$level eq "spl_lane" ? "M6" : "M7"}]
set tech    [[ord::get_db] getTech]
set allowed_level [[$tech findLayer $allowed] getRoutingLevel]
set setting_layer [$tech findLayer $max_layer]
if {$setting_layer eq "NULL"} {
  fail layers "MAX_ROUTING_LAYER $max_layer is not a layer of the PDK"
} elseif {[$setting_layer getRoutingLevel] > $allowed_level} {
  fail layers "MAX_ROUTING_LAYER is $max_layer, above $allowed"
}

foreach bterm [$block getBTerms] {
  foreach box [pin_box $bterm] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $allowed_level} {
      fail layers "pin [$bterm getName] is on [$layer getName], above $allowed"
    }
  }
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $allowed_level} {
        fail layers "special net [$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
}
note layers "flow limit $max_layer, level limit $allowed"

# ----------------------------------------------------------------------------
# Outline and lane channels
# ----------------------------------------------------------------------------

set width  [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
note outline [format "%.2f x %.2f um, aspect %.3f" $width $height $aspect]
if {$level eq "spl_lane" && ($aspect < 0.9 || $aspect > 1.1)} {
  fail outline [format "aspect ratio %.3f is outside 0.9 to 1.1" $aspect]
}

if {$level eq "spl_top"} {
  set lanes {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "spl_lane"} {
      lappend lanes [list [[$macro getBBox] yMin] [[$macro getBBox] yMax] [$macro getName]]
    }
  }
  if {[llength $lanes] != 4} {
    fail channels "found [llength $lanes] lanes, expected 4"
  } else {
    set lanes  [lsort -integer -index 0 $lanes]
    set widest 0.0
    for {set i 1} {$i < 4} {incr i} {
      set gap [um [expr {[lindex $lanes $i 0] - [lindex $lanes [expr {$i - 1}] 1]}]]
      set widest [expr {max($widest, $gap)}]
      if {$gap < 0.0 || $gap > 12.0} {
        fail channels [format "channel between %s and %s is %.2f um" \
          [lindex $lanes [expr {$i - 1}] 2] [lindex $lanes $i 2] $gap]
      }
    }
    note channels [format "widest %.2f um" $widest]
  }
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set chains [expr {$level eq "spl_lane" ? 8 : 41}]
set scan_in  [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set scan_out [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out\[*\]}]]
note scan_ports "$scan_in in, $scan_out out"
if {$scan_in != $chains || $scan_out != $chains} {
  fail scan_ports "$scan_in scan inputs and $scan_out scan outputs, expected $chains each"
}

finish
