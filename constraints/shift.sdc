# Scan shift mode

# The scan flops take their scan inputs and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
# Test mode hands every domain the raw reset from the tester.
set_case_analysis 1 [get_ports test_mode]
# The tester holds every raw reset inactive while shifting. With scan_en high no
# flop takes its D input, so a reset edge would do nothing in this mode, and its
# paths into the other domains' synchronizers are not timed here.
set_case_analysis 1 [get_ports {rst_core_n rst_axi_n rst_sensor_n}]

# Clocks, all at the tester's 200 MHz
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_axi -period 5000 [get_ports clk_axi]
create_clock -name clk_sensor -period 5000 [get_ports clk_sensor]

source [file join [file dirname [info script]] common.sdc]

# Tester budgets on every port
source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk_core]
set axi [at_mean_arrival clk_axi]
set sensor [at_mean_arrival clk_sensor]

set_port_budget $core 1000 {in_* smp_* tex_* tile_* spill_* refill_* scan_en test_mode}
set_port_budget $axi 1000 axi_*
set_port_budget $core 1000 rst_core_n
set_port_budget $axi 1000 rst_axi_n
set_port_budget $sensor 1000 rst_sensor_n
set_port_budget $core 1000 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}
set_port_budget $core 1000 {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
set_port_budget $axi 1000 {scan_in[6] scan_out[6]}
set_port_budget $sensor 1000 {scan_in[7] scan_out[7]}
