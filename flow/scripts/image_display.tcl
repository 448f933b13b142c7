# Display settings shared by the layout pictures: cells, macros and pin
# markers shown; routing, the power grid and the top two layers hidden.
proc image_display_setup {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Shape Types/Special Routing/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
}
