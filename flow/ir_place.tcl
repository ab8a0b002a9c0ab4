# Static IR drop at placement

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Set sheet and via resistances, in ohms a square and ohms a cut, as the sign-off
# analysis takes them. The platform gives M8 and M9 none, which stops the analysis.
dict for {layer ohms} {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
} {
    [$tech findLayer $layer] setResistance $ohms
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Load the macros at their analysis figures and spread the cells' share evenly.
# These figures rest on the register files' typical-only models, so the drop is an estimate.
set cell_power_w [expr {$::env(IR_CELL_MW) / 1000.0}]
set cells {}
foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName] {
        fakeregfile_128x64 { set_pdnsim_inst_power -inst [$inst getName] -power 0.003 }
        fakeregfile_32x46 { set_pdnsim_inst_power -inst [$inst getName] -power 0.001 }
        thermal_droop_sensor { set_pdnsim_inst_power -inst [$inst getName] -power 0.0005 }
        TAPCELL* {}
        default { lappend cells $inst }
    }
}
set each [expr {$cell_power_w / [llength $cells]}]
foreach inst $cells {
    set_pdnsim_inst_power -inst [$inst getName] -power $each
}
puts "ir: [llength $cells] cells sharing $::env(IR_CELL_MW) mW"

# Feed each rail only at its bumps
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::env(IR_OUT)/$net.vsrc \
        -voltage_file $::env(IR_OUT)/$net.voltage.csv -error_file $::env(IR_OUT)/$net.error.txt
}
