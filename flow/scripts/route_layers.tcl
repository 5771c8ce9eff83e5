# ==============================================================================
# route_layers.tcl : global route capacity by layer
# ==============================================================================

# M2 and M3 carry the cell pin access, so they keep the most margin. With
# 0.45, 0.30 and 0.15 global routing overflowed on 105 edges of M2, M4 and
# M6 near the notch line, while detailed routing finished clean in 30 s,
# so the margins are a step lower.
set_global_routing_layer_adjustment M2    0.35
set_global_routing_layer_adjustment M3    0.25
set_global_routing_layer_adjustment M4-M7 0.10
set_routing_layers -signal M2-M7 -clock M4-M7
