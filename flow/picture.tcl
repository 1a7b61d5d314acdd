# Layout picture from a DEF

source [file join [file dirname [info script]] views.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(DEF)

# Show cells, macros, blockages, pins and signal wires, and save the view
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)
}
gui::show $view false
