# ============================================================================
# keyx_floorplan_check.tcl
# Floorplan listing for the keyx comparison with the base
# ============================================================================

# Lists die, core, rows, tracks, pins, macros, tap cells, blockages and the
# supply grid of one database in a sorted text form, so that the base and
# the keyx floorplan can be compared line by line. Coordinates are in
# database units.
read_db $::env(SPL_KEYX_LIST_DB)
set block [ord::get_db_block]

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

set lines {}

# ----------------------------------------------------------------------------
# Outline, rows and tracks
# ----------------------------------------------------------------------------

lappend lines "die [box_text [$block getDieArea]]"
lappend lines "core [box_text [$block getCoreArea]]"

foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  lappend lines "row [[$row getSite] getName] $x $y [$row getOrient] [$row getDirection]\
    [$row getSiteCount] [$row getSpacing]"
}

foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
    lappend lines "tracks $layer x [$grid getGridPatternX $i]"
  }
  for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
    lappend lines "tracks $layer y [$grid getGridPatternY $i]"
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend lines "pin [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] [box_text $box]"
    }
  }
}

# ----------------------------------------------------------------------------
# Macros and tap cells
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  if {[$master isBlock]} {
    lappend lines "macro [$inst getName] [$master getName] $x $y [$inst getOrient]\
      [$inst getPlacementStatus]"
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend lines "tap [$master getName] $x $y [$inst getOrient]"
  }
}

foreach blockage [$block getBlockages] {
  lappend lines "blockage [box_text [$blockage getBBox]]"
}
foreach obstruction [$block getObstructions] {
  lappend lines "obstruction [[[$obstruction getBBox] getTechLayer] getName] [box_text [$obstruction getBBox]]"
}

# ----------------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------------

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lappend lines "grid [$net getName] via [$via getName] [box_text $sbox]"
      } else {
        lappend lines "grid [$net getName] [[$sbox getTechLayer] getName] [$sbox getWireShapeType] [box_text $sbox]"
      }
    }
  }
}

set out [open $::env(SPL_KEYX_LIST) w]
puts $out [join [lsort $lines] \n]
close $out
utl::info FLW 954 "keyx: [llength $lines] floorplan lines written to $::env(SPL_KEYX_LIST)"
