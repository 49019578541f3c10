# Global routing on Metal2 to Metal5, with the light adjustment that the
# routability-driven placer also reads
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05

# Clock nets on Metal4 and Metal5. On the crowded lower layers the
# partition's trunk nets came out 0.65 ns slower at the fast corner than the
# tree was built for, and hold repair at global route stalled on 600 misses.
set_routing_layers -clock Metal4-Metal5
