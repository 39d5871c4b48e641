read_db $::env(THP_PICTURE_ODB)

# placement view, supply and signal wires hidden
set view {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
}
append view "save_image -resolution 1.5 $::env(THP_PICTURE)"
gui::show $view false
