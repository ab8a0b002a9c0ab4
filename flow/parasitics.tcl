# Wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Price clock wires as M5, where the tree is routed. The platform's clock value is
# nearly three times the resistance of M5, which overstates the insertion delay.
set_wire_rc -clock -layer M5

# Give the power layers a resistance, because the platform has none for M8 and M9 and
# the power grid analysis stops without one. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
