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
