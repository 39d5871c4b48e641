read_db $::env(THP_PICTURE_ODB)

# placement view, supply and signal wires hidden
set view {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
}
# microns per pixel, so that each level comes out about 700 pixels wide
set resolution [expr {[info exists ::env(THP_PICTURE_RESOLUTION)] ? $::env(THP_PICTURE_RESOLUTION) : 1.5}]
append view "save_image -resolution $resolution $::env(THP_PICTURE)"
gui::show $view false
