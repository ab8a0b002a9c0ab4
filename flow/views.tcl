# Hand-off views of one corner

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

set corner $::env(CORNERS)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
if {[llength $corner] != 1} {
  error "views: one corner a session, not '$corner'"
}
puts "views: $mode mode at the $corner corner"

# Read the mode's constraints as the built tree gives them, without the driving cells
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires and write them for this corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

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
# own drivers on the ports, as in the flat timing. Each clock's reference register is
# the one that the constraints pick nearest the mean arrival of the clock's registers,
# and its early and late arrival differ by the on-chip variation.
if {$mode eq "func"} {
  source $::env(VIEW_DRIVER_SDC)
  read_spef $views/${design}_$corner.spef
  set stream [open $views/${design}_${corner}_clocks.txt w]
  puts $stream "# clock, reference register, its early and late arrival and the mean arrival in ps"
  puts $stream "# from the clock source with the constraints' port drivers, $corner corner"
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set reference [lindex [at_mean_arrival $clock] end]
    with_output_to_variable text [list report_arrival -digits 3 $reference]
    set start [string first "($clock ^) r " $text]
    if {$start < 0 || [scan [string range $text [expr {$start + [string length "($clock ^) r "]}] end] \
                           %f:%f early late] != 2} {
      error "views: no rising arrival of $clock at [get_full_name $reference]"
    }
    set mean [mean_clock_arrival $clock]
    puts $stream [format "%s %s %.3f %.3f %.3f" $clock [get_full_name $reference] $early $late $mean]
    puts [format "views: %s arrives at %s %.1f to %.1f ps, mean %.1f ps" \
            $clock [get_full_name $reference] $early $late $mean]
  }
  close $stream
}
puts "views: done"
