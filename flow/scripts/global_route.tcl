# Layer capacity for global routing

# Metal2 and Metal3 carry the pin access around every cell, so global routing
# leaves part of their room to the detailed router. Metal3 at 0.5 overflowed
# 1,860 gcell edges at the mouths of the bank pin channels, and 0.3 halved it.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
