# Layout timing

# Test mode is static in operation. Holding it here keeps repair off paths from
# the reset bypass muxes that exist only while test_mode is a timed input. Scan
# enable stays free, so the shift paths get their hold repair.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] flow.sdc]
