# Timing common to every mode

# Clock uncertainty
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_axi]
set_clock_uncertainty -setup 300 [get_clocks clk_sensor]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_axi clk_sensor}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, which both corners read. Their own
# derate of 10% replaces the global 5% on these cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Sensor clock crossings

# Sensor codes reach the core and AXI domains only as held data behind a four-phase
# handshake whose request passes a two-flop synchronizer, so one core period bounds them.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_sensor] -to [get_clocks {clk_core clk_axi}]
# Hold is meaningless between asynchronous clocks, because the data is held until acknowledged.
set_false_path -hold -from [get_clocks clk_sensor] -to [get_clocks {clk_core clk_axi}]
# Enable, trim and acknowledge enter the sensor domain the same way, held and synchronized.
set_max_delay 909 -ignore_clock_latency -from [get_clocks {clk_core clk_axi}] -to [get_clocks clk_sensor]
# No hold check into the sensor domain, for the same reason.
set_false_path -hold -from [get_clocks {clk_core clk_axi}] -to [get_clocks clk_sensor]

# Port budget helper

# Set the external delay on the inputs and outputs among the ports, with a minimum
# of zero. The first argument holds the clock words that at_mean_arrival returns.
proc set_port_budget {outside delay patterns} {
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    if {[llength $inputs] > 0} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs] > 0} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}
