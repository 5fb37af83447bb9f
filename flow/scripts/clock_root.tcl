# ============================================================================
# clock_root.tcl
# Clock port behind a clock net
# ============================================================================

# Walks a clock net back through clock gates, buffers and inverters to the
# clock port, and returns the port name or an empty string.
proc clock_root {net} {
  set id [$net getId]
  if {[info exists ::clock_roots($id)]} {
    return $::clock_roots($id)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || [$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "GCLK"} {
      set upstream [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set upstream [[$inst findITerm A] getNet]
    } else {
      break
    }
    if {$upstream ne "NULL"} {
      set root [clock_root $upstream]
    }
  }
  set ::clock_roots($id) $root
  return $root
}
