# Fill of a repaired layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ROUTED_FILL_INPUT)
set block [ord::get_db_block]

# Fill every gap with the flow's fill cells, which are named by position
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTED_FILL_OUTPUT)
puts "routed fill: [llength [$block getInsts]] cells"
