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

  # Draw the spare cells alone over the placement
  foreach control {Nets/Signal Nets/Clock Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7} {
    gui::set_display_controls $control visible false
  }
  select -type Inst -name spare_* -highlight 0
  save_image -width 1200 $::env(SPARE_PICTURE_FILE)
}
file delete $::env(PICTURE_FILE) $::env(SPARE_PICTURE_FILE)
gui::show draw_picture false
foreach picture [list $::env(PICTURE_FILE) $::env(SPARE_PICTURE_FILE)] {
  if {![file exists $picture]} {
    error "picture: no image written to $picture"
  }
  puts "picture: wrote $picture"
}
