# Port placement

source [file join [file dirname [info script]] floorplan.tcl]

namespace eval pins {
  # Bits per lane of each lane-indexed bus
  variable lane_bits {
    in_record 64 in_lane_valid 1
    refill_record 64 refill_lane_valid 1
    spill_record 64 spill_lane_valid 1
    tile_data 64
    tex_data 64 tex_tag 12 tex_lane_valid 1
    smp_u 16 smp_v 16 smp_lod 8 smp_tag 12 smp_lane_valid 1
  }
  variable vertical_layers {M5}
  variable horizontal_layers {M4 M6}
}

# Lane of a port bit, or -1 for a port shared by all lanes
proc pins::lane {name} {
  variable lane_bits
  if {![regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    return -1
  }
  if {![dict exists $lane_bits $base]} {
    return -1
  }
  return [expr {$index / [dict get $lane_bits $base]}]
}

# Port bits matching a pattern, in declaration order and by bit within a bus
proc pins::ports {pattern} {
  set order {}
  set keyed {}
  foreach bterm [[floorplan::block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || ![regexp $pattern $name]} {
      continue
    }
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> base index
    if {![dict exists $order $base]} {
      dict set order $base [dict size $order]
    }
    lappend keyed [list [dict get $order $base] [expr {$index eq "" ? 0 : $index}] $name]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Ports of one lane, or the shared ones for lane -1
proc pins::of_lane {names lane} {
  set picked {}
  foreach name $names {
    if {[pins::lane $name] == $lane} {
      lappend picked $name
    }
  }
  return $picked
}

# Spread pins evenly over one section of an edge
proc pins::spread {names edge low high} {
  variable vertical_layers
  variable horizontal_layers
  lassign [floorplan::die] die_left die_bottom die_right die_top
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($high - $low) / $count}]
  set layers [expr {$edge in {north south} ? $vertical_layers : $horizontal_layers}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [floorplan::um [[[ord::get_db_tech] findLayer $layer] getWidth]]
    switch $edge {
      north { set location [list $along $die_top]; set size [list $width 0.24] }
      south { set location [list $along $die_bottom]; set size [list $width 0.24] }
      east { set location [list $die_right $along]; set size [list 0.24 $width] }
      west { set location [list $die_left $along]; set size [list 0.24 $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
  utl::info FLW 720 [format "%4d pins on the %s edge from %.2f to %.2f um" $count $edge $low $high]
}

# Sections along the north edge, one per lane, split at the middle of each channel
proc pins::lane_sections {patterns_by_lane} {
  set spans {}
  foreach patterns $patterns_by_lane {
    lappend spans [floorplan::span $patterns]
  }
  set sections {}
  for {set lane 0} {$lane < 4} {incr lane} {
    lassign [lindex $spans $lane] left right
    if {$lane > 0} {
      set west [expr {($left + [lindex $spans $lane-1 1]) / 2.0}]
    } else {
      set west [expr {$left - ([lindex $spans 1 0] - $right) / 2.0}]
    }
    if {$lane < 3} {
      set east [expr {($right + [lindex $spans $lane+1 0]) / 2.0}]
    } else {
      set east [expr {$right + ($left - [lindex $spans 2 1]) / 2.0}]
    }
    lappend sections [list $west $east]
  }
  return $sections
}

lassign [floorplan::core] core_left core_bottom core_right core_top

# Place ingest and credit ports on the west, shared first, then lanes south to north
set names [pins::ports {^in_}]
set ordered [pins::of_lane $names -1]
for {set lane 0} {$lane < 4} {incr lane} {
  lappend ordered {*}[pins::of_lane $names $lane]
}
pins::spread $ordered west $core_bottom $core_top

# Place sample out and texture return on the east, lanes south to north
set names [pins::ports {^(smp|tex)_}]
set ordered [pins::of_lane $names -1]
for {set lane 0} {$lane < 4} {incr lane} {
  lappend ordered {*}[pins::of_lane $names $lane]
}
pins::spread $ordered east $core_bottom $core_top

# Place spill and refill above the record banks, lanes west to east
set record_patterns {}
set tile_patterns {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend record_patterns [list "*record_bank_${lane}_0*" "*record_bank_${lane}_1*"]
  lappend tile_patterns [list "*result_bank_${lane}_0*"]
}
set names [pins::ports {^(spill|refill)_}]
set lane 0
foreach section [pins::lane_sections $record_patterns] {
  set ordered [pins::of_lane $names $lane]
  if {$lane == 0} {
    set ordered [concat [pins::of_lane $names -1] $ordered]
  }
  pins::spread $ordered north {*}$section
  incr lane
}

# Place tile out above the result banks, lanes west to east
set names [pins::ports {^tile_}]
set lane 0
foreach section [pins::lane_sections $tile_patterns] {
  set ordered [pins::of_lane $names $lane]
  if {$lane == 0} {
    set ordered [concat [pins::of_lane $names -1] $ordered]
  }
  pins::spread $ordered north {*}$section
  incr lane
}

# Place AXI west of the sensor, clocks, resets and test east of it
lassign [floorplan::sensor_origin] sensor_x sensor_y
lassign [floorplan::master_size thermal_droop_sensor] sensor_width sensor_height
set sensor_left [expr {$sensor_x - $floorplan::sensor_halo}]
set sensor_right [expr {$sensor_x + $sensor_width + $floorplan::sensor_halo}]
pins::spread [pins::ports {^axi_}] south $core_left $sensor_left
pins::spread [pins::ports {^(clk_|rst_|scan_|test_mode)}] south $sensor_right $core_right

# Stop on any port left without a section
set missing {}
foreach bterm [[floorplan::block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 721 "Ports without a section: [lrange $missing 0 9]"
}
