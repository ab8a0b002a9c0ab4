# ECO layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# Draw the layout as for 1.0, without the power grid and the layers above M7,
# then the patched region alone with the patch's cone gates and new flops
# highlighted and the signal wires hidden
proc draw_picture {} {
  foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V7 Layers/V8 Layers/Pad} {
    gui::set_display_controls $control visible false
  }
  save_image -width 1200 $::env(PICTURE_FILE)

  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set box {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "eco_*" $name] || [string match "*temp_release*" $name]} {
      set bbox [$inst getBBox]
      set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
      if {$box eq {}} {
        set box $corners
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
          [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
      }
    }
  }
  gui::set_display_controls Nets/Signal visible false
  gui::set_display_controls Nets/Clock visible false
  select -type Inst -name "eco_*" -highlight 0
  select -type Inst -name "*temp_release*" -highlight 1
  set margin [expr {15 * $scale}]
  set area {}
  foreach index {0 1} sign {-1 -1} {
    lappend area [expr {([lindex $box $index] + $sign * $margin) / double($scale)}]
  }
  foreach index {2 3} {
    lappend area [expr {([lindex $box $index] + $margin) / double($scale)}]
  }
  save_image -area $area -width 1200 $::env(PATCH_PICTURE_FILE)
}
file delete $::env(PICTURE_FILE) $::env(PATCH_PICTURE_FILE)
gui::show draw_picture false
if {![file exists $::env(PICTURE_FILE)] || ![file exists $::env(PATCH_PICTURE_FILE)]} {
  error "picture: no image written"
}
puts "picture: wrote $::env(PICTURE_FILE) and $::env(PATCH_PICTURE_FILE)"
