# Functional timing with the test ports free

# Clocks
create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_axi -period 1818 [get_ports clk_axi]
create_clock -name clk_sensor -period 10000 [get_ports clk_sensor]

source [file join [file dirname [info script]] common.sdc]

# Port budgets, counted from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk_core]
set axi [at_mean_arrival clk_axi]
set sensor [at_mean_arrival clk_sensor]

# Ingest and slot credits
set_port_budget $core 400 in_*

# Sample out and texture return
set_port_budget $core 450 {smp_* tex_*}

# Tile out
set_port_budget $core 500 tile_*

# Spill and refill
set_port_budget $core 550 {spill_* refill_*}

# AXI4-Lite
set_port_budget $axi 1000 axi_*

# Raw resets. Each one reaches only the first stage of its own domain's reset
# synchronizer, and the test-mode bypass, so it is timed as an input of that domain.
set_port_budget $core 400 rst_core_n
set_port_budget $axi 400 rst_axi_n
set_port_budget $sensor 400 rst_sensor_n

# Test controls. Test mode is static but selects the resets of every domain, so it is
# budgeted on clk_axi, which gives its paths to AXI outputs the whole AXI period.
set_port_budget $core 400 scan_en
set_port_budget $axi 400 test_mode

# Scan chains 0 to 5 shift on clk_core, chain 6 on clk_axi and chain 7 on clk_sensor
set_port_budget $core 400 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}
set_port_budget $core 400 {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
set_port_budget $axi 400 {scan_in[6] scan_out[6]}
set_port_budget $sensor 400 {scan_in[7] scan_out[7]}
