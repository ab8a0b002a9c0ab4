# Timing repair on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ROUTED_REPAIR_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set output [file rootname $::env(ROUTED_REPAIR_OUTPUT)]

# Take the fill out, so that new cells find free sites
remove_fillers

# Route settings of the flow, for the rounds that add cells
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
set route_args [list -output_drc $::env(REPORTS_DIR)/${output}_drc.rpt -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]

# Time both corners on extracted wires, with the constraints of the built tree
define_process_corner -ext_model_index 0 X
set spef $::env(RESULTS_DIR)/$output.spef
proc extract_and_time {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
set ::clock_tree_built 1
read_sdc $::env(ROUTE_ECO_SDC)
set_propagated_clock [all_clocks]
extract_and_time $spef
set_dont_use $::env(DONT_USE_CELLS)

# Repair setup, then hold with the flow's margin, in up to two rounds
for {set round 1} {$round <= 2} {incr round} {
  set existing {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend existing $inst
    }
  }
  set count_before [llength [$block getInsts]]
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -verbose
  repair_timing -hold -hold_margin $::env(ROUTE_ECO_HOLD_MARGIN) -verbose
  set added [expr {[llength [$block getInsts]] - $count_before}]
  puts "routed repair: round $round added $added cells"
  if {$added == 0} {
    global_route -end_incremental
    break
  }

  # Legalize the new cells around the locked rest
  foreach inst $existing {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $existing {
    $inst setPlacementStatus PLACED
  }

  # Route every net of a new or resized cell again
  set touched [dict create]
  foreach inst [lrange [$block getInsts] $count_before end] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "routed repair: [dict size $touched] nets to route again"
  global_route -end_incremental
  detailed_route {*}$route_args
  extract_and_time $spef
}

# Repair antennas on the rerouted nets
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTED_REPAIR_OUTPUT)
puts "routed repair: [llength [$block getInsts]] cells"
