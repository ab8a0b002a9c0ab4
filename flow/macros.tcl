# Macro placement

source [file join [file dirname [info script]] floorplan.tcl]

# Place every planned macro and fix it
foreach entry [floorplan::macro_plan] {
  lassign $entry pattern master x y orientation
  set inst [floorplan::find_one $master $pattern]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set origin [$inst getLocation]
  utl::info FLW 710 [format "%-48s %-20s %8.3f %8.3f %s" [$inst getName] $master \
                       [floorplan::um [lindex $origin 0]] [floorplan::um [lindex $origin 1]] \
                       [$inst getOrient]]
}

# Keep cells a small step off the register files
foreach master {fakeregfile_128x64 fakeregfile_32x46} {
  foreach inst [floorplan::find_instances $master *] {
    odb::dbBox_create $inst \
      [floorplan::to_dbu $floorplan::halo_x] [floorplan::to_dbu $floorplan::halo_y] \
      [floorplan::to_dbu $floorplan::halo_x] [floorplan::to_dbu $floorplan::halo_y]
  }
}

# Block cells around the sensor
set sensor [floorplan::find_one thermal_droop_sensor *u_sensor_macro*]
set sensor_box [$sensor getBBox]
set halo [floorplan::to_dbu $floorplan::sensor_halo]
odb::dbBox_create $sensor $halo $halo $halo $halo
set core_box [[floorplan::block] getCoreArea]
odb::dbBlockage_create [floorplan::block] \
  [expr {max([$sensor_box xMin] - $halo, [$core_box xMin])}] \
  [expr {max([$sensor_box yMin] - $halo, [$core_box yMin])}] \
  [expr {min([$sensor_box xMax] + $halo, [$core_box xMax])}] \
  [expr {min([$sensor_box yMax] + $halo, [$core_box yMax])}] \
  $sensor

# Block signal routing over the sensor.
# The blockage stops one pitch short of the signal pins, so the router can still reach them.
set pin_bottom [$sensor_box yMax]
foreach iterm [$sensor getITerms] {
  if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
    continue
  }
  set pin_bottom [expr {min($pin_bottom, [[$iterm getBBox] yMin])}]
}
set blocked_top [expr {$pin_bottom - [floorplan::to_dbu 0.048]}]
foreach layer_name $floorplan::sensor_blocked_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create [floorplan::block] $layer \
    [$sensor_box xMin] [$sensor_box yMin] [$sensor_box xMax] $blocked_top
}
