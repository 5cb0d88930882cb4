# Top global routing layers

# Leave more of the vertical layers to the router, since the broadcast drops to the slice pins on M3, M5 and M7.
# The early route overflowed on 446 gcell edges with 0.1 on these layers, against 521 with the platform's 0.25.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.1
set_global_routing_layer_adjustment M8 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
