# Spare cells

source [file join [file dirname [info script]] floorplan.tcl]

namespace eval spares {
  # Grid of clusters, staggered by half a pitch on every other grid row, in um
  variable pitch_x 14.04
  variable pitch_y 12.96

  # Cells of a grid cluster, by cell row from the bottom, west to east
  variable grid_rows {
    {dff0 SDFHx1 inv0 INVx1 inv1 INVx1}
    {aoi0 AOI22x1 xor0 XOR2x1 nand0 NAND2x1 nor0 NOR2x1 tielo TIELOx1}
  }

  # Cells of a cluster of the throttle set, which holds the multiplexers, the zero
  # detect and their inverters for a release temperature of 0 taken as the limit
  variable throttle_rows {
    {aoi0 AOI22x1 aoi1 AOI22x1 inv0 INVx1 inv1 INVx1 nand0 NAND2x1 tielo TIELOx1}
    {aoi2 AOI22x1 inv2 INVx1 inv3 INVx1 nor0 NOR2x1 nor1 NOR2x1}
  }

  # Four throttle clusters in two by two, this far apart in um
  variable throttle_columns 2
  variable throttle_step_x 7.02
  variable throttle_step_y 6.48

  # AXI data bits that the TEMP_LIMIT register loads and drives
  variable throttle_pins {
    axi_wdata[9:0] axi_wdata[25:16] axi_rdata[9:0] axi_rdata[25:16]
  }

  # Search steps for a free place: four sites and two rows
  variable search_x 0.216
  variable search_y 0.54

  variable vt R
  variable clock_port clk_core
}

proc spares::master {cell} {
  variable vt
  set master [[ord::get_db] findMaster "${cell}_ASAP7_75t_$vt"]
  if {$master eq "NULL"} {
    utl::error FLW 740 "Spare cell ${cell}_ASAP7_75t_$vt is not in the library."
  }
  return $master
}

# Width of each cell row of a cluster, and the widest, in um
proc spares::row_widths {rows} {
  set widths {}
  foreach row $rows {
    set width 0.0
    foreach {kind cell} $row {
      set width [expr {$width + [floorplan::um [[spares::master $cell] getWidth]]}]
    }
    lappend widths $width
  }
  return $widths
}

# Blocked spans of each cell row, as {x_min x_max} in dbu, keyed by the row's y
proc spares::occupancy {} {
  set block [floorplan::block]
  set spans [dict create]
  set boxes {}

  # Keep out of the macro halos and the sensor keep-out
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Keep off the placed taps and end caps
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed] && [$inst getPlacementStatus] ne "LOCKED"} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Give each box to the rows that it crosses
  set first_row [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$first_row yMax] - [$first_row yMin]}]
  set bottom [[$block getCoreArea] yMin]
  foreach row [$block getRows] {
    dict set spans [[$row getBBox] yMin] {}
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set low [expr {int(floor(double($y0 - $bottom) / $row_height))}]
    set high [expr {int(ceil(double($y1 - $bottom) / $row_height)) - 1}]
    for {set index $low} {$index <= $high} {incr index} {
      set y [expr {$bottom + $index * $row_height}]
      if {[dict exists $spans $y]} {
        dict lappend spans $y [list $x0 $x1]
      }
    }
  }
  return $spans
}

# Row segments by their y in dbu, each with its x extent and orientation. The
# macros cut the rows into segments.
proc spares::rows {} {
  set rows [dict create]
  foreach row [[floorplan::block] getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $rows
}

# Orientation of the rows at y
proc spares::orientation {rows y} {
  return [lindex [dict get $rows $y] 0 2]
}

# A cluster fits with its lower left corner at x, y (dbu) if each of its cell rows
# lies inside a row and clear of every blocked span
proc spares::fits {x y widths rows spans} {
  set row_height [[lindex [[floorplan::block] getRows] 0] getBBox]
  set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
  foreach width $widths {
    if {![dict exists $rows $y]} {
      return 0
    }
    set right [expr {$x + [floorplan::to_dbu $width]}]
    set inside 0
    foreach segment [dict get $rows $y] {
      lassign $segment row_left row_right
      if {$x >= $row_left && $right <= $row_right} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
    foreach span [dict get $spans $y] {
      lassign $span x0 x1
      if {$x < $x1 && $right > $x0} {
        return 0
      }
    }
    incr y $row_height
  }
  return 1
}

# Nearest place to a point (um) where the cluster fits, searched within a box
# around it; returns {x y} in dbu or an empty list
proc spares::nearest_fit {centre_x centre_y reach_x reach_y widths rows spans} {
  variable search_x
  variable search_y
  lassign [floorplan::core] core_left core_bottom
  set site [floorplan::site_width]
  set width [expr {max([lindex $widths 0], [lindex $widths 1])}]
  set height [expr {[llength $widths] * 0.27}]

  # Candidate offsets nearest first
  set offsets {}
  for {set dy [expr {-$reach_y}]} {$dy <= $reach_y} {set dy [expr {$dy + $search_y}]} {
    for {set dx [expr {-$reach_x}]} {$dx <= $reach_x} {set dx [expr {$dx + $search_x}]} {
      lappend offsets [list [expr {$dx * $dx + $dy * $dy}] $dx $dy]
    }
  }
  foreach offset [lsort -real -index 0 $offsets] {
    lassign $offset distance dx dy
    set x [floorplan::snap [expr {$centre_x + $dx - $width / 2.0}] $core_left $site]
    set y [floorplan::snap [expr {$centre_y + $dy - $height / 2.0}] $core_bottom [expr {2 * 0.27}]]
    set x [floorplan::to_dbu $x]
    set y [floorplan::to_dbu $y]
    if {[spares::fits $x $y $widths $rows $spans]} {
      return [list $x $y]
    }
  }
  return {}
}

# Create a cluster at x, y (dbu), fixed, with every input on its own tie cell and
# the flop on the core clock. The flop is a scan flop, so that a fix that takes it
# can stitch it into a chain in metal, but its scan enable and input stay tied.
proc spares::create {name cell_rows x y rows spans_name} {
  upvar 1 $spans_name spans
  variable clock_port
  set block [floorplan::block]
  set tie_net [odb::dbNet_create $block "${name}_tie"]
  $tie_net setSigType SIGNAL
  set clock [[$block findBTerm $clock_port] getNet]
  set row_height [floorplan::to_dbu 0.27]
  set created {}

  foreach cell_row $cell_rows {
    set left $x
    foreach {kind cell} $cell_row {
      set master [spares::master $cell]
      set inst [odb::dbInst_create $block $master "${name}_$kind"]
      $inst setOrient [spares::orientation $rows $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend created $inst
      incr x [$master getWidth]
    }

    # Mark the row's span as taken
    set taken [dict get $spans $y]
    lappend taken [list $left $x]
    dict set spans $y $taken
    set x $left
    incr y $row_height
  }

  # Tie the inputs, leave the outputs open
  foreach inst $created {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {[string match TIELO* [[$inst getMaster] getName]]} {
          $iterm connect $tie_net
        }
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $clock
      } else {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  return [llength $created]
}

# Middle of the TEMP_LIMIT register's AXI data pins, in um
proc spares::throttle_anchor {} {
  variable throttle_pins
  set block [floorplan::block]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach field $throttle_pins {
    regexp {^(\w+)\[(\d+):(\d+)\]$} $field -> bus high low
    for {set bit $low} {$bit <= $high} {incr bit} {
      set bterm [$block findBTerm "$bus\[$bit\]"]
      if {$bterm eq "NULL"} {
        utl::error FLW 741 "Port $bus\[$bit\] not found for the throttle spares."
      }
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  return [list [floorplan::um [expr {$sum_x / $count}]] [floorplan::um [expr {$sum_y / $count}]]]
}

set rows [spares::rows]
set spans [spares::occupancy]
set created 0

# Place the throttle set first, a grid step in from the south edge under the
# middle of the TEMP_LIMIT register's data pins
lassign [spares::throttle_anchor] anchor_x anchor_y
lassign [floorplan::core] core_left core_bottom core_right core_top
set widths [spares::row_widths $spares::throttle_rows]
set anchor_y [expr {max($anchor_y, $core_bottom) + $spares::pitch_y / 2.0}]
set clusters 0
for {set index 0} {$index < 4} {incr index} {
  set column [expr {$index % $spares::throttle_columns}]
  set row [expr {$index / $spares::throttle_columns}]
  set x [expr {$anchor_x + ($column - 0.5) * $spares::throttle_step_x}]
  set y [expr {$anchor_y + ($row - 0.5) * $spares::throttle_step_y}]
  set place [spares::nearest_fit $x $y 3.0 3.0 $widths $rows $spans]
  if {$place eq ""} {
    utl::error FLW 742 [format "No room for throttle spares near %.2f %.2f um." $x $y]
  }
  incr created [spares::create "spare_throttle_$index" $spares::throttle_rows {*}$place $rows spans]
  incr clusters
}
utl::info FLW 743 [format "Throttle spares: %d clusters around %.2f %.2f um." $clusters $anchor_x $anchor_y]

# Place a cluster in each grid cell, at the free place nearest the cell's centre.
# A centre inside a macro halo or the sensor keep-out moves into the nearest
# channel within its own cell, and a cell without room keeps no cluster.
set widths [spares::row_widths $spares::grid_rows]
set grid_rows [expr {int(ceil(($core_top - $core_bottom) / $spares::pitch_y))}]
set clusters 0
set empty 0
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  set shift [expr {($grid_row % 2) * $spares::pitch_x / 2.0}]
  set y [expr {$core_bottom + ($grid_row + 0.5) * $spares::pitch_y}]
  set columns [expr {int(ceil(($core_right - $core_left + $shift) / $spares::pitch_x))}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_left - $shift + ($column + 0.5) * $spares::pitch_x}]
    set x_low [expr {max($x - $spares::pitch_x / 2.0, $core_left)}]
    set x_high [expr {min($x + $spares::pitch_x / 2.0, $core_right)}]
    set y_high [expr {min($y + $spares::pitch_y / 2.0, $core_top)}]
    if {$x_high - $x_low < 3.0 || $y_high - ($y - $spares::pitch_y / 2.0) < 1.0} {
      continue
    }
    set centre_x [expr {($x_low + $x_high) / 2.0}]
    set centre_y [expr {($y - $spares::pitch_y / 2.0 + $y_high) / 2.0}]
    set place [spares::nearest_fit $centre_x $centre_y [expr {($x_high - $x_low) / 2.0 - 1.0}] \
                 [expr {($y_high - $y + $spares::pitch_y / 2.0) / 2.0 - 0.5}] $widths $rows $spans]
    if {$place eq ""} {
      incr empty
      continue
    }
    incr created [spares::create [format "spare_r%02d_c%02d" $grid_row $column] $spares::grid_rows \
                    {*}$place $rows spans]
    incr clusters
  }
}
utl::info FLW 744 "Grid spares: $clusters clusters, $empty grid cells without room, $created spare cells in all."
