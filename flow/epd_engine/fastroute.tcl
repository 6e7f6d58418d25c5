# Global routing layers of the top

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve less of Metal2 and Metal3 than a slice does. With the slice's 65%
# and 50%, the top strip overflowed on exactly these two layers (75% of what
# was left) while Metal4 and Metal5 stayed under half full.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15

# Keep only 5% of Metal5, which carries the strip's long horizontal nets and
# has no cell pins. With 15% the 287 um strip overflowed by 106 to 112, three
# quarters of it on Metal5.
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.15
