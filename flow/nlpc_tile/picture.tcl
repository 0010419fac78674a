# =============================================================================
# picture.tcl          Picture of a routed level
# =============================================================================

# Run by the flow's 'make run' in the GUI, offscreen, with PICTURE_ODB and
# PICTURE_FILE set.
read_db $::env(PICTURE_ODB)

set die [[ord::get_db_block] getDieArea]
set width  [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
set layers {M1 M2 M3 M4 M5 M6}
if {[info exists ::env(PICTURE_LAYERS)]} {
  set layers $::env(PICTURE_LAYERS)
}
foreach layer $layers {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area [list 0 0 $width $height] -width 1200 $::env(PICTURE_FILE)
