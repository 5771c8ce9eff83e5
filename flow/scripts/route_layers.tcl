# ==============================================================================
# route_layers.tcl : global route capacity by layer
# ==============================================================================

# M2 and M3 carry the cell pin access, so they keep the most margin.
set_global_routing_layer_adjustment M2    0.45
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.15
set_routing_layers -signal M2-M7 -clock M4-M7
