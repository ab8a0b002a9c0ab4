# Hand-off views of one corner from signed-off parasitics

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DATABASE)

set corner $::env(CORNERS)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set parasitics $::env(VIEW_SPEF)
if {[llength $corner] != 1} {
  error "views: one corner a session, not '$corner'"
}
puts "views: $mode mode at the $corner corner, parasitics from $parasitics"

# Check that the parasitics belong to this design and use its name separators
set stream [open $parasitics]
set header [read $stream 2000]
close $stream
if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> spef_design] || $spef_design ne $design} {
  error "views: $parasitics is not a SPEF of $design"
}
foreach {keyword expected} {DIVIDER / DELIMITER : BUS_DELIMITER {[]}} {
  set found ""
  regexp -line "^\\*$keyword\\s+(\\S+)" $header -> found
  if {$found ne $expected} {
    error "views: $parasitics has *$keyword '$found', not '$expected'"
  }
}

# Read the mode's constraints as the built tree gives them, without the driving cells
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]

# Annotate the signed-off wires. A net that the file misses would be timed as
# an ideal wire without a word, so every driver with a load must come out
# annotated. Drivers without a load (unused register-file outputs, the unread
# AXI address bits) have no wire and are left out of the SPEF.
read_spef $parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "views: no annotation count in\n$annotation"
}
set missing {}
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports $name]
  }
  set net [get_nets -of_objects $driver]
  set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  if {$loads > 0} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
puts "views: $unannotated drivers without parasitics ($unloaded of them without a load), $partial in part"
if {[llength $missing] > 0 || $partial > 0} {
  puts $annotation
  error "views: $parasitics misses [llength $missing] loaded drivers, such as [lrange $missing 0 4]"
}
file copy -force $parasitics $views/${design}_$corner.spef

# Write the resolved constraints of the mode
write_sdc -no_timestamp $views/${design}_$mode.sdc

# Write the timing model and, once, the abstract. The model carries the source
# latency, so the source latency is set to zero first.
if {$mode eq "func"} {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $corner $views/${design}_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
  }
}

# The abstract obstructs every occupied layer over the whole block, the supply pin
# layer too, which hides the supply pins from the engine's grid. Their layer is
# obstructed again below, between the pins only.
if {$mode eq "func" && $corner eq "slow"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  # Collect the supply pin shapes
  set supply_layer ""
  set straps {}
  foreach net_name {VDD VSS} {
    foreach bpin [[$block findBTerm $net_name] getBPins] {
      foreach box [$bpin getBoxes] {
        set supply_layer [[$box getTechLayer] getName]
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $straps] == 0} {
    error "views: the block has no VDD or VSS pin shapes"
  }

  # Cover the die outside the pins, one column between x breakpoints at a time
  set edges [list [$die xMin] [$die xMax]]
  foreach strap $straps {
    lappend edges [lindex $strap 0] [lindex $strap 2]
  }
  set edges [lsort -integer -unique $edges]
  set blocked {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set bottom [$die yMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $bottom} {
        lappend blocked [list $left $bottom $right $y0]
      }
      set bottom [expr {max($bottom, $y1)}]
    }
    if {$bottom < [$die yMax]} {
      lappend blocked [list $left $bottom $right [$die yMax]]
    }
  }

  # Replace the layer's obstruction in the written abstract
  set stream [open $views/$design.lef]
  set lines [split [read $stream] "\n"]
  close $stream
  set rewritten {}
  set in_obstruction 0
  set skipping 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set skipping 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set skipping [expr {$layer eq $supply_layer}]
      if {$skipping} {
        lappend rewritten $line
        foreach box $blocked {
          lappend rewritten [format "     RECT  %s %s %s %s ;" {*}[lmap value $box {
            expr {double($value) / $dbu}}]]
        }
        continue
      }
    } elseif {$skipping && [regexp {^\s*RECT\s} $line]} {
      continue
    }
    lappend rewritten $line
  }
  set stream [open $views/$design.lef w]
  puts -nonewline $stream [join $rewritten "\n"]
  close $stream
  puts "views: $supply_layer obstructed in [llength $blocked] rectangles around [llength $straps] supply pin shapes"
}

# Write the clock arrival that the port budgets count from, with the constraints'
# own drivers on the ports, as in the flat timing. The parasitics are read again
# after the drivers, because a load set later is timed wrongly until then.
if {$mode eq "func"} {
  source $::env(VIEW_DRIVER_SDC)
  read_spef $parasitics

  # Take each clock's reference register from the sign-off's timing. This session's
  # mean differs from the sign-off's by a few tenths of a ps, which is enough to make
  # another register the nearest, and the early and late arrival of registers with
  # the same mean differ by a few ps.
  set stream [open $::env(VIEW_REFERENCES)]
  foreach line [split [read $stream] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "reference"} {
      set signoff_reference([lindex $fields 1]) [lindex $fields 2]
      set signoff_mean([lindex $fields 1]) [expr {[lindex $fields 3] * 1000.0}]
    }
  }
  close $stream

  set stream [open $views/${design}_${corner}_clocks.txt w]
  puts $stream "# clock, reference register, its early and late arrival and the mean arrival in ps"
  puts $stream "# from the clock source with the constraints' port drivers, $corner corner"
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    if {![info exists signoff_reference($clock)]} {
      error "views: the sign-off's timing in $::env(VIEW_REFERENCES) gives no reference register of $clock"
    }
    set reference [get_pins -quiet $signoff_reference($clock)]
    if {[llength $reference] != 1} {
      error "views: the sign-off's reference register $signoff_reference($clock) of $clock is not in the layout"
    }
    with_output_to_variable text [list report_arrival -digits 3 $reference]
    set start [string first "($clock ^) r " $text]
    if {$start < 0 || [scan [string range $text [expr {$start + [string length "($clock ^) r "]}] end] \
                           %f:%f early late] != 2} {
      error "views: no rising arrival of $clock at [get_full_name $reference]"
    }
    set mean [mean_clock_arrival $clock]
    puts $stream [format "%s %s %.3f %.3f %.3f" $clock [get_full_name $reference] $early $late $mean]
    puts [format "views: %s arrives at %s %.1f to %.1f ps, mean %.1f ps (sign-off %.1f ps)" \
            $clock [get_full_name $reference] $early $late $mean $signoff_mean($clock)]
  }
  close $stream
}
puts "views: done"
