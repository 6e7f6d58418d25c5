# Global routing capacity of the slice's reset ECO route
#
# The capacities of release 1.1's slice route (flow/epd_slice/route_layers.tcl,
# where the reasons are given). That script also puts diodes at the inputs,
# which the patched slice already holds, so it is not sourced here.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.0
