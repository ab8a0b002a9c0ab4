# Floorplan and scan check

# Read the inputs from the environment, because openroad passes no script arguments
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design [setting CHECK_DESIGN]
set config [setting CHECK_CONFIG]
set target_utilization [setting CHECK_UTILIZATION 56]
set judge_utilization [setting CHECK_JUDGE_UTILIZATION 1]
set frozen_outline [setting CHECK_OUTLINE]
set check_scan [setting CHECK_SCAN 0]
set misses 0

proc miss {message} {
  incr ::misses
  puts "MISS  $message"
}

proc pass {message} {
  puts "ok    $message"
}

# Load the placed design
if {$design eq "" || ![file exists $design]} {
  puts "MISS  placed design '$design' not found (set CHECK_DESIGN to an .odb or .def)"
  exit 1
}
puts "reading $design"
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  set lefs [setting CHECK_LEFS]
  if {$lefs eq ""} {
    puts "MISS  a DEF needs its LEF files in CHECK_LEFS"
    exit 1
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $design
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Apply a bad-input case of the self-test to the loaded design
set modify [setting CHECK_MODIFY]
if {$modify ne ""} {
  puts "applying $modify"
  source $modify
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Read the flow settings, where the environment overrides the config file
set settings [dict create]
if {$config ne ""} {
  if {![file exists $config]} {
    puts "MISS  flow settings '$config' not found"
    exit 1
  }
  set file [open $config]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $file
}
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {[info exists ::env($key)]} {
    dict set settings $key $::env($key)
  }
}

# Outline and aspect ratio
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
puts [format "core %.3f x %.3f um, aspect %.3f" $core_width $core_height $aspect]
if {abs($aspect / 1.6 - 1.0) <= 0.03} {
  pass [format "aspect %.3f within 3%% of 1.6" $aspect]
} else {
  miss [format "aspect %.3f is more than 3%% off 1.6" $aspect]
}

# Utilization of standard cells, taps and macros over the core. Fill and decap
# cells are spacers and do not count.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "FIGURE utilization_pct %.2f (cells and taps %.1f um2, macros %.1f um2)" \
        $utilization $cell_area $macro_area]
if {!$judge_utilization} {
  puts [format "note  utilization %.2f%% is reported, not judged: the outline was frozen at %s%% of the routed area at RTL freeze" \
          $utilization $target_utilization]
} elseif {$utilization >= $target_utilization} {
  pass [format "utilization %.2f%% reaches %s%%" $utilization $target_utilization]
} else {
  miss [format "utilization %.2f%% is below %s%%" $utilization $target_utilization]
}

# Frozen outline: die and core width and height in um
if {[llength $frozen_outline] != 4} {
  miss "the frozen outline needs four figures in CHECK_OUTLINE, found '$frozen_outline'"
} else {
  set die [$block getDieArea]
  set actual [list [um [$die dx]] [um [$die dy]] $core_width $core_height]
  set names {"die width" "die height" "core width" "core height"}
  foreach name $names expected $frozen_outline value $actual {
    if {abs($value - $expected) <= 0.001} {
      pass [format "%s %.3f um is the frozen %.3f um" $name $value $expected]
    } else {
      miss [format "%s %.3f um is not the frozen %.3f um" $name $value $expected]
    }
  }
}

# Expected macros by master and name
set expected {}
for {set lane 0} {$lane < 4} {incr lane} {
  foreach bank {0 1} {
    lappend expected fakeregfile_128x64 "*record_bank_${lane}_${bank}*"
    lappend expected fakeregfile_128x64 "*result_bank_${lane}_${bank}*"
  }
  lappend expected fakeregfile_32x46 "*link_ram_${lane}*"
}
lappend expected thermal_droop_sensor "*u_sensor_macro*"
foreach {master pattern} $expected {
  set count 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      incr count
    }
  }
  if {$count != 1} {
    miss "$count instances of $master match $pattern, expected one"
  }
}
puts "[llength $macros] macros"

# Macro placement: inside the core, fixed, on its grid, legal orientation
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "$name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "$name is [$inst getPlacementStatus], not fixed"
  }
  # Hold a register file's pin edge to its track offset, the sensor to the site grid
  set master_name [[$inst getMaster] getName]
  if {[string match fakeregfile* $master_name]} {
    set period [expr {round(0.144 * [$block getDbUnitsPerMicron])}]
    if {[$inst getOrient] eq "MY"} {
      set edge [$box xMax]
      set wanted [expr {round(0.140 * [$block getDbUnitsPerMicron])}]
    } else {
      set edge [$box xMin]
      set wanted [expr {round(0.090 * [$block getDbUnitsPerMicron])}]
    }
    if {$edge % $period != $wanted} {
      miss [format "%s has its pin edge at x %.3f, off the track offset" $name [um $edge]]
    }
  } elseif {([$box xMin] - [$core xMin]) % $site_width != 0} {
    miss [format "%s at x %.3f is off the site grid" $name [um [$box xMin]]]
  }
  if {[$inst getOrient] ni {R0 MY}} {
    miss "$name has orientation [$inst getOrient], expected R0 or MY"
  }
}

# Macro overlaps
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] \
          && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      miss "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Pin-edge channels of the register files
set minimum_channel 6.0
foreach inst $macros {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set pins_left [$box xMax]
  set pins_right [$box xMin]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set pins_left [expr {min($pins_left, [$pin xMin])}]
    set pins_right [expr {max($pins_right, [$pin xMax])}]
  }
  if {$pins_left == [$box xMin]} {
    set edge west
    set channel [expr {[$box xMin] - [$core xMin]}]
  } elseif {$pins_right == [$box xMax]} {
    set edge east
    set channel [expr {[$core xMax] - [$box xMax]}]
  } else {
    miss "[$inst getName] has no pins on its west or east edge"
    continue
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set neighbour [$other getBBox]
    if {[$neighbour yMin] >= [$box yMax] || [$neighbour yMax] <= [$box yMin]} {
      continue
    }
    if {$edge eq "west" && [$neighbour xMax] <= [$box xMin]} {
      set channel [expr {min($channel, [$box xMin] - [$neighbour xMax])}]
    }
    if {$edge eq "east" && [$neighbour xMin] >= [$box xMax]} {
      set channel [expr {min($channel, [$neighbour xMin] - [$box xMax])}]
    }
  }
  set line [format "%-48s %-2s pins %-4s channel %6.2f um" [$inst getName] [$inst getOrient] $edge [um $channel]]
  if {[um $channel] >= $minimum_channel} {
    pass $line
  } else {
    miss "$line, below $minimum_channel um"
  }
}

# Sensor: south edge, middle third, halo and routing blockage
set sensor ""
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "thermal_droop_sensor"} {
    set sensor $inst
  }
}
if {$sensor eq ""} {
  miss "no thermal_droop_sensor instance"
} else {
  set box [$sensor getBBox]
  set third [expr {[$core dx] / 3}]
  if {[$box xMin] >= [$core xMin] + $third && [$box xMax] <= [$core xMax] - $third} {
    pass [format "sensor x %.3f to %.3f in the middle third" [um [$box xMin]] [um [$box xMax]]]
  } else {
    miss [format "sensor x %.3f to %.3f leaves the middle third %.3f to %.3f" \
            [um [$box xMin]] [um [$box xMax]] [um [expr {[$core xMin] + $third}]] \
            [um [expr {[$core xMax] - $third}]]]
  }
  if {[um [expr {[$box yMin] - [$core yMin]}]] < 1.0} {
    pass "sensor on the south edge"
  } else {
    miss [format "sensor stands %.3f um off the south edge" [um [expr {[$box yMin] - [$core yMin]}]]]
  }

  # Halo: an instance halo or a placement blockage reaching 4 um past each edge
  set halo [expr {round(4.0 * $dbu)}]
  set reach_left [expr {max([$box xMin] - $halo, [$core xMin])}]
  set reach_bottom [expr {max([$box yMin] - $halo, [$core yMin])}]
  set reach_right [expr {min([$box xMax] + $halo, [$core xMax])}]
  set reach_top [expr {min([$box yMax] + $halo, [$core yMax])}]
  set halo_found 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft]} {
      continue
    }
    if {[$area xMin] <= $reach_left && [$area yMin] <= $reach_bottom \
          && [$area xMax] >= $reach_right && [$area yMax] >= $reach_top} {
      set halo_found 1
    }
  }
  set instance_halo [$sensor getHalo]
  if {$instance_halo ne "NULL" && [$instance_halo xMin] >= $halo && [$instance_halo yMin] >= $halo \
        && [$instance_halo xMax] >= $halo && [$instance_halo yMax] >= $halo} {
    set halo_found 1
  }
  if {$halo_found} {
    pass "sensor has a 4 um placement halo"
  } else {
    miss "sensor has no 4 um placement halo"
  }

  # Routing blockage on M1 to M5, allowing a strip of 0.5 um at the pin edge
  set strip [expr {round(0.5 * $dbu)}]
  foreach layer_name {M1 M2 M3 M4 M5} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set area [$obstruction getBBox]
      if {[[$area getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {[$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] \
            && [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax] - $strip} {
        set covered 1
      }
    }
    if {$covered} {
      pass "routing blockage on $layer_name over the sensor"
    } else {
      miss "no routing blockage on $layer_name over the sensor"
    }
  }
}

# Ports: edge by prefix
set edge_of_prefix {
  in_ west smp_ east tex_ east tile_ north spill_ north refill_ north
  axi_ south clk_ south rst_ south scan_ south test_mode south
}
set layers_of_edge {north {M5} south {M5} east {M4 M6} west {M4 M6}}
set pins_by_edge {north {} south {} east {} west {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {prefix edge} $edge_of_prefix {
    if {[string match "${prefix}*" $name]} {
      set wanted $edge
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    miss "port $name has no pin"
    continue
  }
  set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$pin_box getTechLayer] getName]
  set edge ""
  if {[$pin_box yMax] == [$die yMax]} { set edge north }
  if {[$pin_box yMin] == [$die yMin]} { set edge south }
  if {[$pin_box xMax] == [$die xMax]} { set edge east }
  if {[$pin_box xMin] == [$die xMin]} { set edge west }
  if {$wanted eq ""} {
    miss "port $name has no edge by prefix"
  } elseif {$edge ne $wanted} {
    miss "port $name on the '$edge' edge, expected $wanted"
  } elseif {$layer ni [dict get $layers_of_edge $edge]} {
    miss "port $name on $layer, expected [dict get $layers_of_edge $edge]"
  }
  set centre [expr {$edge in {north south} ? ([$pin_box xMin] + [$pin_box xMax]) / 2 \
                      : ([$pin_box yMin] + [$pin_box yMax]) / 2}]
  dict lappend pins_by_edge $edge [list $name $centre]
}

# Ports: lane order on the east and north edges
set lane_bits {
  tile_data 64 tex_data 64 tex_tag 12 tex_lane_valid 1
  smp_u 16 smp_v 16 smp_lod 8 smp_tag 12 smp_lane_valid 1
  spill_record 64 spill_lane_valid 1 refill_record 64 refill_lane_valid 1
}
proc lane_spans {pins pattern lane_bits} {
  set spans {}
  foreach pin $pins {
    lassign $pin name centre
    if {![regexp {^([a-z_]+)\[(\d+)\]$} $name -> base index] || ![regexp $pattern $base]} {
      continue
    }
    if {![dict exists $lane_bits $base]} {
      continue
    }
    set lane [expr {$index / [dict get $lane_bits $base]}]
    if {![dict exists $spans $lane]} {
      dict set spans $lane [list $centre $centre]
    }
    lassign [dict get $spans $lane] low high
    dict set spans $lane [list [expr {min($low, $centre)}] [expr {max($high, $centre)}]]
  }
  return $spans
}
foreach {edge pattern direction} {
  east {^(smp|tex)_} "south to north"
  north {^(spill|refill)_} "west to east"
  north {^tile_} "west to east"
} {
  set spans [lane_spans [dict get $pins_by_edge $edge] $pattern $lane_bits]
  set ordered 1
  for {set lane 0} {$lane < 4} {incr lane} {
    if {![dict exists $spans $lane]} {
      miss "no lane $lane ports matching $pattern on the $edge edge"
      set ordered 0
      continue
    }
    if {$lane > 0 && [dict exists $spans [expr {$lane - 1}]]} {
      if {[lindex [dict get $spans $lane] 0] <= [lindex [dict get $spans [expr {$lane - 1}]] 1]} {
        miss "lane $lane ports matching $pattern overlap lane [expr {$lane - 1}] on the $edge edge"
        set ordered 0
      }
    }
  }
  if {$ordered} {
    pass "ports matching $pattern grouped by lane, $direction"
  }
}

# Ports: AXI west of clocks, resets and test, and none over the sensor
set axi_right -1
set other_left [$die xMax]
foreach pin [dict get $pins_by_edge south] {
  lassign $pin name centre
  if {[string match axi_* $name]} {
    set axi_right [expr {max($axi_right, $centre)}]
  } else {
    set other_left [expr {min($other_left, $centre)}]
  }
  if {$sensor ne "" && $centre >= [[$sensor getBBox] xMin] && $centre <= [[$sensor getBBox] xMax]} {
    miss "port $name lies over the sensor"
  }
}
if {$axi_right < $other_left} {
  pass "AXI ports west of clock, reset and test ports"
} else {
  miss "AXI ports reach past the clock, reset and test ports"
}

# Routing layers for signals
set min_layer [expr {[dict exists $settings MIN_ROUTING_LAYER] ? [dict get $settings MIN_ROUTING_LAYER] : ""}]
set max_layer [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : ""}]
if {$min_layer eq "M2" && $max_layer eq "M7"} {
  pass "signal routing layers M2 to M7"
} else {
  miss "signal routing layers '$min_layer' to '$max_layer' in the flow settings, expected M2 to M7"
}

# Spare cells: fixed, of the plan's kinds at RVT, outside every halo and keep-out,
# inputs on their cluster's tie cell, the flop on the core clock, outputs open
set spare_kinds {INVx1 NAND2x1 NOR2x1 AOI22x1 XOR2x1 SDFHx1 TIELOx1}
set spare_count [dict create]
set spare_used [dict create]
set spare_faults 0
set keep_out {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend keep_out [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend keep_out [list [$inst getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
proc spare_fault {message} {
  incr ::spare_faults
  if {$::spare_faults <= 20} {
    miss $message
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_R$} $master_name -> kind] || $kind ni $spare_kinds} {
    spare_fault "spare $name is a $master_name, not one of the plan's kinds at RVT"
    continue
  }
  dict incr spare_count $kind
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    spare_fault "spare $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  foreach area $keep_out {
    lassign $area macro x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      spare_fault "spare $name lies inside the halo or keep-out of $macro"
    }
  }
  set cluster [string range $name 0 [expr {[string last _ $name] - 1}]]

  # Take a spare whose output drives loads as used by a metal-only change, whose
  # equivalence and sign-off judge its connections, and check only its place
  set used 0
  if {$kind ne "TIELOx1"} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set used 1
      }
    }
  }
  if {$used} {
    dict incr spare_used $kind
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set drivers [llength [lsearch -all -inline [lmap other [$net getITerms] {$other isOutputSignal}] 1]]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          incr drivers
        }
      }
      if {$drivers > 1} {
        spare_fault "spare output $name/[[$iterm getMTerm] getName] drives [$net getName], which has another driver"
      }
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
    if {[$iterm isOutputSignal]} {
      if {$kind eq "TIELOx1"} {
        if {$net_name ne "${cluster}_tie"} {
          spare_fault "tie cell $name drives $net_name, not ${cluster}_tie"
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        spare_fault "spare output $name/$pin drives $net_name"
      }
    } elseif {$pin eq "CLK"} {
      if {$net_name ne "clk_core" && ![string match clknet_* $net_name]} {
        spare_fault "spare flop $name is clocked from $net_name, not from the clk_core tree"
      }
    } elseif {$net_name ne "${cluster}_tie"} {
      spare_fault "spare input $name/$pin is on $net_name, not on its tie net"
    }
  }
}
if {[dict size $spare_count] == 0} {
  miss "no spare cell"
} else {
  foreach kind $spare_kinds {
    if {![dict exists $spare_count $kind]} {
      miss "no spare $kind"
    }
  }
  set counts [lmap {kind count} $spare_count {format "%s %d" $kind $count}]
  if {[dict size $spare_used] > 0} {
    set used_counts [lmap {kind count} $spare_used {format "%s %d" $kind $count}]
    puts "spare cells used by metal-only changes: [join $used_counts {, }]"
  }
  if {$spare_faults == 0} {
    pass "spare cells fixed, the unused ones tied and open: [join $counts {, }]"
  } else {
    miss "$spare_faults faults in the spare cells"
  }
}

# Scan chains on a stitched design
if {$check_scan} {
  for {set chain 0} {$chain < 8} {incr chain} {
    foreach {port direction} [list "scan_in\[$chain\]" INPUT "scan_out\[$chain\]" OUTPUT] {
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL"} {
        miss "no port $port"
        continue
      }
      set net [$bterm getNet]
      set connected 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {$direction eq "INPUT" && [$iterm isInputSignal]} {
            set connected 1
          }
          if {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
            set connected 1
          }
        }
      }
      if {$connected} {
        pass "$port connected"
      } else {
        miss "$port is not connected to a cell"
      }
    }
  }
}

if {$misses > 0} {
  puts "floorplan check: $misses misses"
  exit 1
}
puts "floorplan check: passed"
exit 0
