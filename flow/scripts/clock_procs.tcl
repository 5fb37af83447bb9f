# ============================================================================
# clock_procs.tcl
# Procedures shared by the clock tree scripts
# ============================================================================

# The output pin that drives a net, or an empty string
proc ::spl_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock gate above a clock net, or the net at the root of the free tree
proc ::spl_clock_branch {net} {
  while {1} {
    set driver [::spl_net_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set upstream ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upstream [$iterm getNet]
      }
    }
    if {$upstream eq ""} {
      return [$net getName]
    }
    set net $upstream
  }
}

# A clock buffer of the given master placed at x y (dbu), fed from input_net
# and driving a new clock net, which is returned. Made with odb, so that an
# incremental global route in progress sees the new net.
proc ::spl_clock_buffer {master input_net x y inst_name net_name} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block $master $inst_name]
  set net   [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $net
}

# The scan registers (odb instances) that start or end a path at a data
# port whose name matches port_regexp. odb keeps the bus brackets of an
# instance name escaped, while the timer's full names carry them plain.
proc ::spl_port_registers {port_regexp} {
  set block [ord::get_db_block]
  set data_ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[regexp $port_regexp [get_full_name $port]]} {
      lappend data_ports $port
    }
  }
  set registers {}
  set seen [dict create]
  foreach pin [concat [get_fanout -from $data_ports -endpoints_only -flat] \
                      [get_fanin -to $data_ports -startpoints_only -flat]] {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} {
      continue
    }
    regsub {/[^/]*$} [get_full_name $pin] {} name
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lappend registers $inst
  }
  return $registers
}
