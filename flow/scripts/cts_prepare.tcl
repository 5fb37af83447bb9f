# ============================================================================
# cts_prepare.tcl
# Clock wire model and macro clock pins before the tree
# ============================================================================

# The platform models clock wires at 51 ohm/um. The tree is routed on M5
# and above, so it is estimated with M5.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder puts SRAM clock pins on a macro tree of their own, which
# clocks them well ahead of the registers they talk to. Each SRAM clock pin
# is taken off its net here, with the registers of that net as candidates,
# and hung on the candidates' leaf whose driver stands nearest to it once
# the tree is built (cts_repair.tcl).
set ::spl_macro_clocks {}
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y

    set nearest    ""
    set distance   1e18
    set candidates {}
    foreach sink [$net getITerms] {
      set sink_inst [$sink getInst]
      if {[[$sink_inst getMaster] isBlock] || ![$sink isInputSignal]} {
        continue
      }
      if {![string match SDF* [[$sink_inst getMaster] getName]]} {
        continue
      }
      lappend candidates [$sink_inst getName]
      lassign [$sink_inst getLocation] x y
      set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$d < $distance} {
        set distance $d
        set nearest  [$sink_inst getName]
      }
    }
    if {$nearest eq ""} {
      continue
    }

    lappend ::spl_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] $nearest $candidates]
    $iterm disconnect
  }
}

utl::info FLW 913 "cts_prepare: [llength $::spl_macro_clocks] macro clock pins held off the tree"

# ----------------------------------------------------------------------------
# Hardened block clock pins
# ----------------------------------------------------------------------------

# Balanced against a lane's insertion delay, the tree builder put about
# 1 ns of delay ahead of every top register (run top-07). The lane clock
# pins are taken off the tree here and fed by a trunk of their own once the
# register tree is built (lane_trunk.tcl).
set ::spl_block_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fake* [$master getName]]} {
    continue
  }
  # the abstract LEF marks no pin as a clock, so the timer decides
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [sta::is_clock $pin] && [$iterm getNet] ne "NULL"} {
      lappend ::spl_block_clocks [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

utl::info FLW 912 "cts_prepare: [llength $::spl_block_clocks] block clock pins held off the tree"
