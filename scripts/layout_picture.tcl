# ==============================================================================
# layout_picture.tcl: PNG of a placed or routed database
# ==============================================================================

read_db $::env(DATABASE)

# The view is drawn by the GUI in its own event loop
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/TopMetal1" visible false
  gui::set_display_controls "Layers/TopMetal2" visible false
  gui::set_display_controls "Layers/TopVia1" visible false
  gui::set_display_controls "Layers/TopVia2" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $::env(RESOLUTION) $::env(PICTURE)
}
gui::show $view false
