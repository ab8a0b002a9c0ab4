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
puts "views: done"
