# Layer capacity for global routing

# Metal2 and Metal3 carry the pin access around every cell, so global routing
# leaves most of their room to the detailed router.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
