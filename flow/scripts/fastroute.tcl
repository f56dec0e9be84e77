# Global routing layers and capacity

# Detailed routing of route-w3-1 left 20,958 violations after its first pass, 62% of them
# on M2, which also carries the pin access of every cell. Global routing keeps half of M2
# free, and the rest of the stack keeps the platform's quarter.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
