# Layout picture of opu_top: macros, cells and pins, no supply straps; with
# OPU_IMAGE_ROUTING set, the signal wires of a routed database too
read_db $::env(OPU_IMAGE_DB)

proc opu_picture {path} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  if {![info exists ::env(OPU_IMAGE_ROUTING)]} {
    gui::set_display_controls "Shape Types/Routing/*" visible false
  }
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width 640 $path
}

# The picture is drawn by the GUI, which runs offscreen and needs its own event loop.
gui::show "opu_picture [file normalize $::env(OPU_IMAGE_PNG)]" false
