# ============================================================================
# save_layout.tcl
# Placement picture of a level as a small PNG
# ============================================================================

read_db $::env(SPL_DB)

# The picture is drawn by a GUI that the session opens off screen and closes.
# At the top's scale single cells are below a pixel, so the top is shown as
# a placement density map.
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$::env(SPL_PNG_DENSITY)} {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / $::env(SPL_PNG_HEIGHT)}] $::env(SPL_PNG)
}
gui::show $view false
