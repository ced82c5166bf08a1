# Layer capacity for global routing

# Metal2 and Metal3 carry the pin access around every cell, so global routing
# leaves part of their room to the detailed router. Metal3 at 0.5 overflowed
# 1,860 gcell edges at the mouths of the bank pin channels, and 0.3 halved it.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# Clock nets above the pin layers
# In the first routed partition a tree net that the tree builder had left at
# 126 fF detoured round the bank channels' crowded mouths to 400 fF and made
# its registers 0.5 ns late. The tree now routes on Metal4 and up.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock Metal4-$::env(MAX_ROUTING_LAYER)
