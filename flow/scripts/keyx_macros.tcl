# ============================================================================
# keyx_macros.tcl
# Macro placement kept from the base floorplan
# ============================================================================

# Every macro comes placed from the base floorplan's DEF and is held FIRM,
# as the base's own macro script leaves it, so the macro placer after this
# script finds nothing to place.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "UNPLACED"} {
    utl::error FLW 950 "keyx: macro [$inst getName] is not placed by the base floorplan"
  }
  $inst setPlacementStatus FIRM
  incr macros
  set box [$inst getBBox]
  utl::info FLW 951 [format "%-48s %-20s %-4s %8.3f %8.3f" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
utl::info FLW 952 "keyx: $macros macros kept from the base floorplan"
