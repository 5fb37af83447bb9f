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
