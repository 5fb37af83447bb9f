# ============================================================================
# keyx_floorplan_def.tcl
# Floorplan DEF of the base lane for keyx
# ============================================================================

# The base database is read and only written out again as a DEF. The cells
# other than macros, the nets without a pin and every wire are dropped in
# this session, so that the DEF holds the die, core rows, tracks, pins and
# macro placement. The base database itself is never written.
read_db $::env(SPL_KEYX_BASE_DB)
set block [ord::get_db_block]

set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  } else {
    odb::dbInst_destroy $inst
  }
}

# Nets stay only where they carry a pin
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}

set pins 0
foreach bterm [$block getBTerms] {
  incr pins [llength [$bterm getBPins]]
}
utl::info FLW 953 "keyx: base floorplan with $macros macros, $pins pins and [llength [$block getRows]] rows"

write_def $::env(SPL_KEYX_DEF)
