# Global route settings

# Route signals on M2 to M7 and the clock trees on M4 to M7. M8 and M9 carry power only.
set_routing_layers -signal M2-M7 -clock M4-M7

# Leave more of M2 and M3 to pin access, where the cell pins and rails crowd them, and
# take more of the upper layers, where the power straps already claim a fifth of M6.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

