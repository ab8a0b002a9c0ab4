# Unplaced DEF of the synthesized netlist

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

# Give the netlist the frozen outline, so the DEF is complete without any placement
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)

write_def $::env(NETLIST_DEF)
puts "netlist DEF: [llength [get_cells *]] instances written to $::env(NETLIST_DEF)"
