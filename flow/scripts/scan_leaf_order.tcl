# ============================================================================
# scan_leaf_order.tcl
# Orders each scan chain by clock leaf
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

# Scan loads behind a net as {flop inst pin} or {out port pin}. For a flop,
# pin is the load on the net itself. For the scan-out port, pin is the one
# that the reorder moves onto the new last flop's net: the input of the
# first buffer on the way to the port behind which every net serves the
# port alone (run top-32's tree stage moved the input of a repair buffer
# that fed both the port's buffer and a gate of the sampler, which changed
# the sampler's logic), or an empty string where the port's own net has
# other loads.
proc ::spl_scan_hops {net} {
  set hops  {}
  set seen  [dict create]
  set stack [list [list $net {}]]
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] net path
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend hops [list out [$bterm getName] [::spl_scan_tail_pin $net $path]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin    [expr {[llength $path] == 0 ? $iterm : [lindex $path 0]}]
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend hops [list flop $inst $pin]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend stack [list [$output getNet] [concat $path [list $iterm]]]
        }
      }
    }
  }
  return $hops
}

# The pin to move for a scan-out port on port_net, reached from the last
# flop's net through the buffer inputs of path
proc ::spl_scan_input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
proc ::spl_scan_tail_pin {port_net path} {
  if {[llength $path] == 0 || [::spl_scan_input_loads $port_net] > 0} {
    return ""
  }
  set i [expr {[llength $path] - 1}]
  while {$i > 0} {
    set net [[lindex $path $i] getNet]
    if {[::spl_scan_input_loads $net] != 1 || [llength [$net getBTerms]] > 0} {
      break
    }
    incr i -1
  }
  return [lindex $path $i]
}

# Whether a net reaches the pin of a hardened block, through buffers
proc ::spl_scan_enters_block {net} {
  set seen  [dict create]
  set stack [list $net]
  while {[llength $stack] > 0} {
    set net   [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return 1
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend stack [$output getNet]
        }
      }
    }
  }
  return 0
}

# Chains as traced, index -> {flops scan_out_load buffered_links}. A chain
# whose scan input enters a hardened block is the block's own, ordered in
# the block's run (the lane chains at the top), and is left out.
proc ::spl_scan_chains {block} {
  set chains [dict create]
  set seen   [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set net      [$bterm getNet]
    set last     [$bterm getName]
    if {[llength [::spl_scan_hops $net]] == 0 && [::spl_scan_enters_block $net]} {
      continue
    }
    set flops    {}
    set buffered 0
    while {1} {
      set hops [::spl_scan_hops $net]
      if {[llength $hops] != 1} {
        utl::error FLW 942 "scan_leaf_order: chain $index reaches [llength $hops] scan loads after $last"
      }
      lassign [lindex $hops 0] kind target pin
      if {$kind eq "out"} {
        if {$target ne "scan_out\[$index\]"} {
          utl::error FLW 942 "scan_leaf_order: chain $index ends at $target"
        }
        dict set chains $index [list $flops $pin $buffered]
        break
      }
      if {[dict exists $seen [$target getId]]} {
        utl::error FLW 942 "scan_leaf_order: [$target getName] is met twice (chain $index)"
      }
      dict set seen [$target getId] 1
      if {[$pin getInst] ne $target} {
        incr buffered
      }
      lappend flops $target
      set net  [[$target findITerm QN] getNet]
      set last [$target getName]
      if {$net eq "NULL"} {
        utl::error FLW 942 "scan_leaf_order: $last has no net on QN"
      }
    }
  }
  return $chains
}

# The second stage's register name for a synchronizer's first stage (stage1
# in spl_sync and spl_reset_sync), or an empty string
proc ::spl_scan_second_stage {inst} {
  set register [lindex [split [$inst getName] "\$"] 0]
  if {[regexp {^(.+)\.stage1((\\\[[0-9]+\\\])?)$} $register -> prefix bit]} {
    return "$prefix.stage2$bit"
  }
  return ""
}

# The flops of a chain without synchronizer first stages, which ride with
# their second stage as the stitch made them
proc ::spl_scan_leaf_flops {flops} {
  return [lmap inst $flops {expr {[::spl_scan_second_stage $inst] eq "" ? $inst : [continue]}}]
}

# Neighbours on different leaves
proc ::spl_leaf_breaks {flops} {
  set flops [::spl_scan_leaf_flops $flops]
  set breaks 0
  set previous ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr breaks
    }
    set previous $leaf
  }
  return $breaks
}

# Fails on a chain whose flops of one leaf are not all together. The trace
# follows buffers, so the check also holds after hold repair.
proc ::spl_scan_leaf_check {block} {
  set failed {}
  dict for {index chain} [::spl_scan_chains $block] {
    set flops  [::spl_scan_leaf_flops [lindex $chain 0]]
    set leaves [lsort -unique [lmap inst $flops {[$inst findITerm CLK] getNet}]]
    set breaks [::spl_leaf_breaks $flops]
    if {$breaks > [llength $leaves] - 1} {
      lappend failed "$index ($breaks breaks, [llength $leaves] leaves)"
    }
  }
  if {[llength $failed] > 0} {
    utl::error FLW 943 "scan_leaf_order: leaves split on chains [join $failed {, }]"
  }
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

proc ::spl_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Items {name x y} in nearest-neighbour order from the point x y
proc ::spl_nearest_order {items x y} {
  set order {}
  set here  [list $x $y]
  while {[llength $items] > 0} {
    set best     0
    set distance 1e18
    for {set i 0} {$i < [llength $items]} {incr i} {
      set d [::spl_distance $here [lrange [lindex $items $i] 1 2]]
      if {$d < $distance} {
        set best     $i
        set distance $d
      }
    }
    lappend order [lindex $items $best]
    set here  [lrange [lindex $items $best] 1 2]
    set items [lreplace $items $best $best]
  }
  return $order
}

proc ::spl_path_length {points} {
  set length 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    incr length [::spl_distance [lindex $points [expr {$i - 1}]] [lindex $points $i]]
  }
  return $length
}

proc ::spl_port_xy {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

set chains [::spl_scan_chains $block]

# Every SI pin is moved straight onto the QN net of its new predecessor, so
# a buffer on an old link (placement repair buffers a few long links at
# the top) is left driving nothing, and is removed after the moves. A
# synchronizer first stage must drive only its own second stage on the
# chain: each first stage keeps its place right ahead of its own second
# stage, as the stitch put it, and the pair moves with the second stage.
set first_stage [dict create]
dict for {index chain} $chains {
  lassign $chain flops tail buffered
  if {$tail eq ""} {
    utl::error FLW 944 "scan_leaf_order: scan_out\[$index\] has no buffer of its own behind the last flop"
  }
  for {set i 0} {$i < [llength $flops]} {incr i} {
    set second [::spl_scan_second_stage [lindex $flops $i]]
    if {$second eq ""} {
      continue
    }
    set next [lindex $flops [expr {$i + 1}]]
    if {$next eq "" || [lindex [split [$next getName] "\$"] 0] ne $second} {
      utl::error FLW 944 "scan_leaf_order: synchronizer stage [[lindex $flops $i] getName] is not followed by its second stage (chain $index)"
    }
    dict set first_stage $next [lindex $flops $i]
  }
}

# flop centres
set xy [dict create]
foreach inst [concat {*}[lmap chain [dict values $chains] {lindex $chain 0}]] {
  set box [$inst getBBox]
  dict set xy $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Leaf order
# ----------------------------------------------------------------------------

set breaks_before 0
set breaks_after  0
set wire_before   0
set wire_after    0
set groups_total  0
set rewired       0
set left_nets     {}
dict for {index chain} $chains {
  lassign $chain flops tail
  set start [::spl_port_xy $block "scan_in\[$index\]"]
  set end   [::spl_port_xy $block "scan_out\[$index\]"]

  # flops by leaf
  set groups [dict create]
  foreach inst [::spl_scan_leaf_flops $flops] {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set centroids {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [dict get $xy $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend centroids [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }

  # The leaf path runs by nearest neighbour from the scan-in pin and is then
  # shortened by 2-opt with the scan-out pin held as its end. Both pins sit
  # on the same edge, and a path left open would take the last flop back
  # across the die on one long wire.
  set path [concat [list [list start {*}$start]] [::spl_nearest_order $centroids {*}$start] \
                   [list [list end {*}$end]]]
  set last [expr {[llength $path] - 2}]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set a [lrange [lindex $path [expr {$i - 1}]] 1 2]
        set b [lrange [lindex $path $i] 1 2]
        set c [lrange [lindex $path $j] 1 2]
        set d [lrange [lindex $path [expr {$j + 1}]] 1 2]
        if {[::spl_distance $a $c] + [::spl_distance $b $d] < [::spl_distance $a $b] + [::spl_distance $c $d]} {
          set path [concat [lrange $path 0 [expr {$i - 1}]] [lreverse [lrange $path $i $j]] \
                           [lrange $path [expr {$j + 1}] end]]
          set improved 1
        }
      }
    }
  }

  # flops of each leaf in nearest-neighbour order
  set order {}
  set here  $start
  foreach node [lrange $path 1 end-1] {
    set items [lmap inst [dict get $groups [lindex $node 0]] {list $inst {*}[dict get $xy $inst]}]
    foreach item [::spl_nearest_order $items {*}$here] {
      lappend order [lindex $item 0]
      set here [lrange $item 1 2]
    }
  }

  # synchronizer first stages back ahead of their second stages
  set order [concat {*}[lmap inst $order {
    expr {[dict exists $first_stage $inst] ? [list [dict get $first_stage $inst] $inst] : [list $inst]}
  }]]

  # new SI and scan-out connections; the chain starts on the net of the
  # first flop as stitched, behind the scan input's port buffer
  set net [[[lindex $flops 0] findITerm SI] getNet]
  foreach inst $order {
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne $net} {
      lappend left_nets [[$scan_in getNet] getName]
      $scan_in disconnect
      $scan_in connect $net
      incr rewired
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {[$tail getNet] ne $net} {
    lappend left_nets [[$tail getNet] getName]
    $tail disconnect
    $tail connect $net
  }

  incr breaks_before [::spl_leaf_breaks $flops]
  incr breaks_after  [::spl_leaf_breaks $order]
  incr groups_total  [dict size $groups]
  incr wire_before   [::spl_path_length [concat [list $start] [lmap inst $flops {dict get $xy $inst}] [list $end]]]
  incr wire_after    [::spl_path_length [concat [list $start] [lmap inst $order {dict get $xy $inst}] [list $end]]]
  dict set chains $index [list $order $tail 0]
}

# Buffers of old links that now drive nothing, back to the flop that fed them
set removed 0
while {[llength $left_nets] > 0} {
  set net       [$block findNet [lindex $left_nets end]]
  set left_nets [lrange $left_nets 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend left_nets [$input getName]
  }
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set dbu    [$block getDbUnitsPerMicron]
set traced [::spl_scan_chains $block]
dict for {index chain} $chains {
  if {[lindex [dict get $traced $index] 0] ne [lindex $chain 0]} {
    utl::error FLW 945 "scan_leaf_order: chain $index does not trace in its new order"
  }
}
::spl_scan_leaf_check $block

utl::info FLW 946 "scan_leaf_order: [dict size $chains] chains, neighbours on different leaves\
  $breaks_before before and $breaks_after after (fewest possible [expr {$groups_total - [dict size $chains]}]),\
  $rewired scan inputs moved, $removed link buffers removed"
utl::info FLW 946 [format "scan_leaf_order: chain wire estimate %.0f um before, %.0f um after" \
  [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}]]
