# Global routing layers of the top

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve less of Metal2 and Metal3 than a slice does. With the slice's 65%
# and 50%, the top strip overflowed on exactly these two layers (75% of what
# was left) while Metal4 and Metal5 stayed under half full.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
