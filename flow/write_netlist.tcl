# Netlist of a saved stage

read_db $::env(RESULTS_DIR)/$::env(NETLIST_DATABASE)
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_FILE)
