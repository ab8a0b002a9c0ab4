# Hold repair on the routed layout

# Time both corners on extracted wires, with the constraints of the built tree.
# Estimates before routing miss short paths by up to 20 ps at the fast corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_extracted.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(ROUTE_ECO_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min
report_worst_slack -max

set block [ord::get_db_block]

# Bar the cells again, because the detailed route step does not read the list and
# the repair would otherwise size cells to any master of the libraries
set_dont_use $::env(DONT_USE_CELLS)

# Remember the placed cells, so that only new ones move in legalization
set existing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend existing $inst
  }
}
set count_before [llength [$block getInsts]]

# Repair hold with a small margin
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTE_ECO_HOLD_MARGIN) -verbose
set added [expr {[llength [$block getInsts]] - $count_before}]
puts "route eco: hold repair added $added cells"

if {$added > 0} {
  # Legalize the new cells around the fixed rest
  foreach inst $existing {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $existing {
    $inst setPlacementStatus PLACED
  }

  # Clear the wires of every net on a new cell, whose pins have changed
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
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "route eco: [dict size $touched] nets to route again"
  global_route -end_incremental
  detailed_route {*}$::all_args

  # Time the result
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_worst_slack -min
  report_worst_slack -max
} else {
  global_route -end_incremental
}
