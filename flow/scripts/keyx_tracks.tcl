# ============================================================================
# keyx_tracks.tcl
# Routing tracks kept from the base floorplan
# ============================================================================

# The tracks come with the base floorplan's DEF. The platform's track
# script would add a second set on every layer, so this script stands in
# for it and only checks that each routing layer has its tracks.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set layers 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$block findTrackGrid $layer] eq "NULL"} {
    utl::error FLW 955 "keyx: no tracks on [$layer getName] in the base floorplan"
  }
  incr layers
}
utl::info FLW 956 "keyx: tracks of $layers routing layers kept from the base floorplan"
