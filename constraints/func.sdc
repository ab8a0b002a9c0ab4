# Functional mode

# Scan shifting is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the reset bypass muxes pass the synchronized resets.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] flow.sdc]
