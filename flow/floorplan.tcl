# Sample queue floorplan plan

namespace eval floorplan {
  # Channel widths in um
  variable end_channel 6.5
  variable pair_channel 8.0
  variable minimum_channel 6.0

  # Cell keep-out around register files, sized for hold buffers at the pins
  variable halo_x 1.08
  variable halo_y 0.54

  # Sensor keep-out and routing hole
  variable sensor_halo 4.0
  variable sensor_blocked_layers {M1 M2 M3 M4 M5}

  # Track pitch of M4, which carries the register-file pins
  variable pin_track_y 0.048

  # Sensor x grid, a multiple of both the site width and the M5 pitch
  variable sensor_grid_x 0.432

  # Register-file pin edges sit at these offsets within the 0.144 um period that the
  # M3 and M5 tracks share. At other offsets the router's vias to the M4 pins break
  # spacing to the macro's M4 obstruction, and detailed routing does not converge.
  variable track_period 0.144
  variable west_pin_offset 0.090
  variable east_pin_offset 0.140
}

proc floorplan::block {} {
  return [ord::get_db_block]
}

proc floorplan::dbu {} {
  return [[floorplan::block] getDbUnitsPerMicron]
}

proc floorplan::um {value} {
  return [expr {double($value) / [floorplan::dbu]}]
}

proc floorplan::to_dbu {value} {
  return [expr {round($value * [floorplan::dbu])}]
}

proc floorplan::core {} {
  set box [[floorplan::block] getCoreArea]
  return [list [floorplan::um [$box xMin]] [floorplan::um [$box yMin]] \
            [floorplan::um [$box xMax]] [floorplan::um [$box yMax]]]
}

proc floorplan::die {} {
  set box [[floorplan::block] getDieArea]
  return [list [floorplan::um [$box xMin]] [floorplan::um [$box yMin]] \
            [floorplan::um [$box xMax]] [floorplan::um [$box yMax]]]
}

proc floorplan::site_width {} {
  set row [lindex [[floorplan::block] getRows] 0]
  return [floorplan::um [[$row getSite] getWidth]]
}

# Snap a coordinate down onto a grid that starts at origin
proc floorplan::snap {value origin step} {
  set steps [expr {floor(($value - $origin) / $step + 1e-6)}]
  return [expr {$origin + $steps * $step}]
}

proc floorplan::snap_up {value origin step} {
  set steps [expr {ceil(($value - $origin) / $step - 1e-6)}]
  return [expr {$origin + $steps * $step}]
}

# Find leaf instances by master and loose name pattern
proc floorplan::find_instances {master_name pattern} {
  set found {}
  foreach inst [[floorplan::block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc floorplan::find_one {master_name pattern} {
  set found [floorplan::find_instances $master_name $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 701 "Expected one $master_name matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

proc floorplan::master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 702 "Master $master_name is not loaded."
  }
  return [list [floorplan::um [$master getWidth]] [floorplan::um [$master getHeight]]]
}

# Plan every macro from the outline and the macro sizes.
# Returns a list of {pattern master x y orientation} in um.
proc floorplan::macro_plan {} {
  variable end_channel
  variable pair_channel
  variable minimum_channel
  variable pin_track_y

  lassign [floorplan::core] core_left core_bottom core_right core_top
  set site [floorplan::site_width]
  lassign [floorplan::master_size fakeregfile_128x64] bank_width bank_height
  lassign [floorplan::master_size fakeregfile_32x46] link_width link_height
  set pair_width [expr {2 * $bank_width}]
  set plan {}

  # Record banks: four back-to-back pairs from the west edge, pins facing out.
  # The banks of a pair stand a few nm apart, so both sit on the site grid.
  # The row is snapped down onto the M4 tracks, which puts every register-file pin
  # on a track and leaves the top edge within one track of the core edge.
  set record_y [floorplan::snap [expr {$core_top - $bank_height}] 0 $pin_track_y]
  set link_y [expr {$record_y - $link_height}]
  for {set lane 0} {$lane < 4} {incr lane} {
    set west_x [floorplan::snap_up \
      [expr {$core_left + $end_channel + $lane * ($pair_width + $pair_channel)}] $core_left $site]
    set east_x [floorplan::snap_up [expr {$west_x + $bank_width}] $core_left $site]
    lappend plan [list "*record_bank_${lane}_0*" fakeregfile_128x64 $west_x $record_y R0]
    lappend plan [list "*record_bank_${lane}_1*" fakeregfile_128x64 $east_x $record_y MY]

    # Link RAMs sit under their pair and face the channel nearer the block centre
    if {$lane < 2} {
      set link_x [floorplan::snap [expr {$east_x + $bank_width - $link_width}] $core_left $site]
      lappend plan [list "*link_ram_${lane}*" fakeregfile_32x46 $link_x $link_y MY]
    } else {
      lappend plan [list "*link_ram_${lane}*" fakeregfile_32x46 $west_x $link_y R0]
    }
  }
  set record_right [expr {$east_x + $bank_width}]

  # Result banks: lane L is column L, bank 0 on the north edge and bank 1 under it
  set upper_y $record_y
  set lower_y [expr {$upper_y - $bank_height}]
  set column_x(3) [floorplan::snap [expr {$core_right - $end_channel - $bank_width}] $core_left $site]
  set column_x(2) [floorplan::snap [expr {$column_x(3) - $bank_width}] $core_left $site]
  set column_x(1) [floorplan::snap [expr {$column_x(2) - $pair_channel - $bank_width}] $core_left $site]
  set column_x(0) [floorplan::snap [expr {$column_x(1) - $bank_width}] $core_left $site]
  for {set lane 0} {$lane < 4} {incr lane} {
    set orientation [expr {$lane % 2 ? "MY" : "R0"}]
    lappend plan [list "*result_bank_${lane}_0*" fakeregfile_128x64 $column_x($lane) $upper_y $orientation]
    lappend plan [list "*result_bank_${lane}_1*" fakeregfile_128x64 $column_x($lane) $lower_y $orientation]
  }

  # The channel between the two groups takes what is left of the north edge
  set gap [expr {$column_x(0) - $record_right}]
  if {$gap < $minimum_channel} {
    utl::error FLW 703 [format "Record and result groups leave %.2f um between them, below %.2f um." \
                          $gap $minimum_channel]
  }

  lappend plan [concat "*u_sensor_macro*" thermal_droop_sensor [floorplan::sensor_origin] R0]
  return [floorplan::align_pin_edges $plan]
}

# Move each register file by less than one track period so that its pin edge lands
# on the offset that routes: west edges move west, east edges move east, which only
# widens the gap inside each back-to-back pair.
proc floorplan::align_pin_edges {plan} {
  variable track_period
  variable west_pin_offset
  variable east_pin_offset

  set aligned {}
  foreach entry $plan {
    lassign $entry pattern master x y orientation
    if {[string match fakeregfile* $master]} {
      lassign [floorplan::master_size $master] width height
      if {$orientation eq "R0"} {
        set x [floorplan::snap $x $west_pin_offset $track_period]
      } else {
        set x [expr {[floorplan::snap_up [expr {$x + $width}] $east_pin_offset $track_period] - $width}]
      }
      set x [expr {round($x * 1000.0) / 1000.0}]
    }
    lappend aligned [list $pattern $master $x $y $orientation]
  }
  return $aligned
}

# Sensor: centred on the south edge, which is inside the middle third
proc floorplan::sensor_origin {} {
  variable sensor_grid_x
  lassign [floorplan::core] core_left core_bottom core_right core_top
  lassign [floorplan::master_size thermal_droop_sensor] width height
  set x [floorplan::snap [expr {($core_left + $core_right - $width) / 2.0}] 0 $sensor_grid_x]
  return [list $x $core_bottom]
}

# Span of a planned macro group along x, for the pin sections
proc floorplan::span {patterns} {
  set left 1e9
  set right -1e9
  foreach entry [floorplan::macro_plan] {
    lassign $entry pattern master x y orientation
    if {[lsearch -exact $patterns $pattern] < 0} {
      continue
    }
    lassign [floorplan::master_size $master] width height
    set left [expr {min($left, $x)}]
    set right [expr {max($right, $x + $width)}]
  }
  return [list $left $right]
}
