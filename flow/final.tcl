# Final layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# Draw cells, macros and signal wires, without the power grid and the layers above
# M7, which cover the rest. The display controls exist only in a session of the
# viewer, so the drawing runs inside one.
proc draw_picture {} {
  foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V7 Layers/V8 Layers/Pad} {
    gui::set_display_controls $control visible false
  }
  save_image -width 1200 $::env(PICTURE_FILE)
}
file delete $::env(PICTURE_FILE)
gui::show draw_picture false
if {![file exists $::env(PICTURE_FILE)]} {
  error "picture: no image written"
}
puts "picture: wrote $::env(PICTURE_FILE)"
