# ============================================================================
# scan_stitch.tcl
# Stitches the scan flops into chains by location
# ============================================================================

# Chains of each clock domain and the scan ports that carry them
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
switch [$block getName] {
  spl_lane {set chain_ports {core_clk {0 1 2 3 4 5 6 7}}}
  spl_top  {set chain_ports {core_clk {0 1 2 3 4 5 6 7} host_clk {8}}}
  default  {utl::error FLW 930 "scan_stitch: no chain plan for [$block getName]"}
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

source $::env(SPL_ROOT)/flow/scripts/clock_root.tcl

array unset ::clock_roots
set flops   {}
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set domain    ""
  if {$clock_net ne "NULL"} {
    set domain [clock_root $clock_net]
  }
  if {![dict exists $chain_ports $domain]} {
    utl::error FLW 931 "scan_stitch: [$inst getName] has no clock domain with chains (clock root '$domain')"
  }
  lappend flops $inst
  dict lappend domains $domain $inst
}
dict for {domain ports} $chain_ports {
  if {![dict exists $domains $domain] || [llength [dict get $domains $domain]] < [llength $ports]} {
    utl::error FLW 931 "scan_stitch: too few $domain flops for [llength $ports] chains"
  }
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# A synchronizer's first stage (stage1 in spl_sync and spl_reset_sync) is
# stitched as one unit with its own second stage, so the flop that can go
# metastable drives nothing on the chain but that stage.
set by_register [dict create]
foreach inst $flops {
  dict set by_register [lindex [split [$inst getName] "\$"] 0] $inst
}
set second_stage [dict create]
dict for {register inst} $by_register {
  if {[regexp {^(.+)\.stage1((\\\[[0-9]+\\\])?)$} $register -> prefix bit]} {
    if {![dict exists $by_register "$prefix.stage2$bit"]} {
      utl::error FLW 932 "scan_stitch: synchronizer stage [$inst getName] has no second stage"
    }
    dict set second_stage $inst [dict get $by_register "$prefix.stage2$bit"]
  }
}
set follows [dict create]
dict for {first second} $second_stage {
  dict set follows $second $first
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set scan_in_count  0
set scan_out_count 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr scan_in_count
  } elseif {[string match {scan_out\[*\]} [$bterm getName]]} {
    incr scan_out_count
  }
}
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "spl_lane"} {
    incr lanes
  }
}
set own_chains [llength [concat {*}[dict values $chain_ports]]]
set expected   [expr {$own_chains + 8 * $lanes}]
if {$scan_in_count != $expected || $scan_out_count != $expected} {
  utl::error FLW 933 "scan_stitch: $scan_in_count scan inputs and $scan_out_count scan outputs,\
    expected $expected ($own_chains chains and $lanes lanes)"
}

proc scan_pin_center {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 934 "scan_stitch: no port $name"
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  utl::error FLW 934 "scan_stitch: port $name is not placed"
}

# The chains of a domain run away from the die edge that holds their scan
# pins, so the strips are cut along that edge. The top's host chain has its
# pins on another edge than the core chains.
set die [$block getDieArea]

proc scan_pin_edge {block die ports} {
  set sum_x 0
  set sum_y 0
  foreach index $ports {
    lassign [scan_pin_center $block "scan_in\[$index\]"] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set pin_x [expr {$sum_x / [llength $ports]}]
  set pin_y [expr {$sum_y / [llength $ports]}]
  set edge_distance [dict create \
    west  [expr {$pin_x - [$die xMin]}] east  [expr {[$die xMax] - $pin_x}] \
    south [expr {$pin_y - [$die yMin]}] north [expr {[$die yMax] - $pin_y}]]
  return [lindex [lsort -stride 2 -index 1 -integer $edge_distance] 0]
}

# Position of a point as (along the pin edge, depth from the pin edge)
proc scan_axes {edge die x y} {
  switch $edge {
    west  {return [list $y [expr {$x - [$die xMin]}]]}
    east  {return [list $y [expr {[$die xMax] - $x}]]}
    south {return [list $x [expr {$y - [$die yMin]}]]}
    north {return [list $x [expr {[$die yMax] - $y}]]}
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Orders units {along depth size members} as a serpentine of columns across
# the depth. The column width that gives the least wire for evenly spread
# flops is sqrt(3 L H / n).
proc scan_serpentine {units direction} {
  if {[llength $units] == 0} {
    return {}
  }
  set alongs [lsort -integer [lmap unit $units {lindex $unit 0}]]
  set depths [lsort -integer [lmap unit $units {lindex $unit 1}]]
  set height [expr {max(1, [lindex $alongs end] - [lindex $alongs 0])}]
  set length [expr {max(1, [lindex $depths end] - [lindex $depths 0])}]
  set width  [expr {max(1.0, sqrt(3.0 * $length * $height / [llength $units]))}]
  set keyed  {}
  foreach unit $units {
    set column [expr {int(([lindex $unit 1] - [lindex $depths 0]) / $width)}]
    set along  [expr {$column % 2 ? -[lindex $unit 0] : [lindex $unit 0]}]
    lappend keyed [list $column $along $unit]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $direction $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

set chains [dict create]
set edges  {}
dict for {domain members} $domains {
  set ports    [dict get $chain_ports $domain]
  set count    [llength $ports]
  set pin_edge [scan_pin_edge $block $die $ports]
  lappend edges "$domain $pin_edge"

  # units, a synchronizer pair counting as one
  set units {}
  foreach inst $members {
    if {[dict exists $follows $inst]} {
      continue
    }
    set box [$inst getBBox]
    lassign [scan_axes $pin_edge $die [expr {([$box xMin] + [$box xMax]) / 2}] \
                                      [expr {([$box yMin] + [$box yMax]) / 2}]] along depth
    if {[dict exists $second_stage $inst]} {
      lappend units [list $along $depth 2 [list $inst [dict get $second_stage $inst]]]
    } else {
      lappend units [list $along $depth 1 [list $inst]]
    }
  }
  set units [lsort -integer -index 0 $units]

  # chains take the strips in the order of their pins along the edge
  set by_pin {}
  foreach index $ports {
    set along [lindex [scan_axes $pin_edge $die {*}[scan_pin_center $block "scan_in\[$index\]"]] 0]
    lappend by_pin [list $index $along]
  }
  set by_pin [lsort -integer -index 1 $by_pin]

  # strips of balanced length; a pair that does not fit in the last place
  # waits for the next strip and the nearest single flop takes the place
  set total  [llength $members]
  set used   [lrepeat [llength $units] 0]
  set cursor 0
  for {set strip 0} {$strip < $count} {incr strip} {
    set target [expr {$total / $count + ($strip < $total % $count ? 1 : 0)}]
    set taken  {}
    set size   0
    while {$size < $target} {
      while {[lindex $used $cursor]} {
        incr cursor
      }
      set pick $cursor
      if {$size + [lindex $units $pick 2] > $target} {
        for {set pick [expr {$cursor + 1}]} {$pick < [llength $units]} {incr pick} {
          if {![lindex $used $pick] && [lindex $units $pick 2] == 1} {
            break
          }
        }
        if {$pick == [llength $units]} {
          set pick $cursor
        }
      }
      lset used $pick 1
      lappend taken [lindex $units $pick]
      incr size [lindex $units $pick 2]
    }

    # out along the half nearer the pin, back along the other half
    lassign [lindex $by_pin $strip] index pin_along
    set taken [lsort -integer -index 0 $taken]
    set half  [expr {[llength $taken] / 2}]
    set near  [lrange $taken 0 [expr {$half - 1}]]
    set far   [lrange $taken $half end]
    if {$half > 0 && abs([lindex $near 0 0] - $pin_along) > abs([lindex $far end 0] - $pin_along)} {
      lassign [list $far $near] near far
    }
    set order {}
    foreach unit [concat [scan_serpentine $near -increasing] [scan_serpentine $far -decreasing]] {
      lappend order {*}[lindex $unit 3]
    }
    dict set chains $index [list $domain $order]
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set stitched 0
set wire     0
set added_buffers      0
set port_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] domain order

  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {[llength [$in_net getITerms]] > 0} {
    utl::error FLW 935 "scan_stitch: scan_in\[$index\] already drives [llength [$in_net getITerms]] pins"
  }
  set previous     $in_net
  set previous_xy  [scan_pin_center $block "scan_in\[$index\]"]
  foreach inst $order {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous

    # a flop whose output was unused gets a net for the chain
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${index}_[$inst getId]"]
      $output connect $previous
    }
    set box [$inst getBBox]
    set xy  [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set wire [expr {$wire + abs([lindex $xy 0] - [lindex $previous_xy 0]) + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
    set previous_xy $xy
    incr stitched
  }

  # scan_out is tied low, directly or through the port buffer, until now
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  set net       [$out_bterm getNet]
  set buffer    ""
  set tie       ""
  while {$tie eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 936 "scan_stitch: scan_out\[$index\] has no tie cell behind it"
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      set tie $driver
    } elseif {[string match BUF* $master] && $buffer eq ""} {
      set buffer $driver
      set net    [[$driver findITerm A] getNet]
    } else {
      utl::error FLW 936 "scan_stitch: scan_out\[$index\] is driven by [$driver getName] ($master), not by a tie cell"
    }
  }
  # A port driven straight by the last flop fails the electrical check's
  # port buffer rule (seven lane scan outputs in run lane-05), so a port
  # without a buffer gets one where the tie cell stood.
  if {$buffer eq ""} {
    set tie_box [$tie getBBox]
    set buffer  [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$index]
    $buffer setLocation [$tie_box xMin] [$tie_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect [$out_bterm getNet]
    foreach iterm [$tie getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        $iterm disconnect
      }
    }
    incr added_buffers
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous
  set tie_net "NULL"
  foreach iterm [$tie getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set tie_net [$iterm getNet]
    }
  }
  if {$tie_net eq "NULL"} {
    odb::dbInst_destroy $tie
  } elseif {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  set xy [scan_pin_center $block "scan_out\[$index\]"]
  set wire [expr {$wire + abs([lindex $xy 0] - [lindex $previous_xy 0]) + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
}

# New port buffers stand where the smaller tie cells stood
if {$added_buffers > 0} {
  detailed_placement
  check_placement -verbose
  utl::info FLW 929 "scan_stitch: $added_buffers scan outputs given a port buffer"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$stitched != [llength $flops]} {
  utl::error FLW 937 "scan_stitch: [expr {[llength $flops] - $stitched}] of [llength $flops] scan flops are on no chain"
}
set summary {}
dict for {domain ports} $chain_ports {
  set lengths [lmap index $ports {llength [lindex [dict get $chains $index] 1]}]
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    utl::error FLW 938 "scan_stitch: $domain chains are not balanced ($lengths)"
  }
  lappend summary "$domain [join [lmap index $ports length $lengths {format "%d:%d" $index $length}] " "]"
}

if {[info exists ::env(SPL_SCAN_LIST)] && $::env(SPL_SCAN_LIST) ne ""} {
  set list_file [open $::env(SPL_SCAN_LIST) w]
  foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] domain order
    puts $list_file [format "%-3d %-9s %5d %s %s" $index $domain [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  close $list_file
}

utl::info FLW 939 [format "scan_stitch: chain wire estimate %.0f um, scan pins on the %s edge, %d synchronizer pairs" \
  [expr {double($wire) / $dbu}] [join $edges {, }] [dict size $second_stage]]
utl::info FLW 939 "scan_stitch: [dict size $chains] chains, $stitched flops, [join $summary {; }]"
