# Bump feed points for IR analysis

namespace eval bumps {
  variable pitch 50.0
  variable pad 16.0
  variable point_step 2.0
  variable layer M9
  variable supply 0.7
}

proc bumps::setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Load the design unless the session already holds one
if {[catch {ord::get_db_block} block] || $block eq "NULL"} {
  set design [bumps::setting BUMP_DESIGN ""]
  if {$design eq "" || ![file exists $design]} {
    puts "ERROR: design '$design' not found (set BUMP_DESIGN to an .odb or .def)"
    exit 1
  }
  if {[file extension $design] eq ".odb"} {
    read_db $design
  } else {
    foreach lef [bumps::setting BUMP_LEFS ""] {
      read_lef $lef
    }
    read_def $design
  }
  set block [ord::get_db_block]
}
set output [bumps::setting BUMP_OUTPUT [pwd]]
file mkdir $output
set dbu [$block getDbUnitsPerMicron]

# Place the bump array on the core centre, one rail on the centre
# and the other half a pitch away in both directions
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set offsets {VSS 0.0 VDD 0.5}

# Collect each rail's straps on the bump layer
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "ERROR: no net $net_name"
    exit 1
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $bumps::layer} {
        continue
      }
      lappend straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $straps($net_name)] == 0} {
    puts "ERROR: $net_name has no straps on $bumps::layer"
    exit 1
  }
}

# Spread feed points over the straps under each pad
set toml [open [file join $output power_sources.toml] w]
puts $toml "\[power\]"
foreach net_name {VDD VSS} {
  set voltage [expr {$net_name eq "VDD" ? $bumps::supply : 0.0}]
  set vsrc [open [file join $output $net_name.vsrc] w]
  set points {}
  set bump_count 0
  set offset [expr {[dict get $offsets $net_name] * $bumps::pitch}]
  set first_x [expr {$centre_x + $offset - ceil(($centre_x + $offset - $core_left) / $bumps::pitch) * $bumps::pitch}]
  set first_y [expr {$centre_y + $offset - ceil(($centre_y + $offset - $core_bottom) / $bumps::pitch) * $bumps::pitch}]
  for {set bump_x $first_x} {$bump_x <= $core_right} {set bump_x [expr {$bump_x + $bumps::pitch}]} {
    if {$bump_x <= $core_left} {
      continue
    }
    for {set bump_y $first_y} {$bump_y <= $core_top} {set bump_y [expr {$bump_y + $bumps::pitch}]} {
      if {$bump_y <= $core_bottom} {
        continue
      }
      set pad_left [expr {max($bump_x - $bumps::pad / 2, $core_left) * $dbu}]
      set pad_right [expr {min($bump_x + $bumps::pad / 2, $core_right) * $dbu}]
      set pad_bottom [expr {max($bump_y - $bumps::pad / 2, $core_bottom) * $dbu}]
      set pad_top [expr {min($bump_y + $bumps::pad / 2, $core_top) * $dbu}]
      set found 0
      foreach strap $straps($net_name) {
        lassign $strap left bottom right top
        set x [expr {($left + $right) / 2}]
        if {$x < $pad_left || $x > $pad_right} {
          continue
        }
        set width [expr {($right - $left) / double($dbu)}]
        set low [expr {max($bottom, $pad_bottom)}]
        set high [expr {min($top, $pad_top)}]
        set steps [expr {int(floor(($high - $low) / ($bumps::point_step * $dbu)))}]
        for {set step 0} {$step <= $steps} {incr step} {
          set y [expr {$low + ($high - $low) * ($steps > 0 ? double($step) / $steps : 0.5)}]
          set x_um [format %.3f [expr {$x / double($dbu)}]]
          set y_um [format %.3f [expr {$y / double($dbu)}]]
          puts $vsrc "$x_um,$y_um,$width,$voltage"
          lappend points "\[\"$bumps::layer\", $x_um, $y_um\]"
          incr found
        }
      }
      if {$found == 0} {
        puts "ERROR: no $net_name strap on $bumps::layer under the bump at ($bump_x, $bump_y)"
        exit 1
      }
      incr bump_count
      puts [format "%s bump at (%.2f, %.2f): %d feed points" $net_name $bump_x $bump_y $found]
    }
  }
  close $vsrc
  puts $toml "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "$net_name: $bump_count bumps, [llength $points] feed points"
}
close $toml
puts "wrote [file join $output power_sources.toml], VDD.vsrc and VSS.vsrc"
