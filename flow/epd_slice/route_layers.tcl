# Slice global routing capacity

# Give back routing capacity that the shared adjustments reserve
# Over the macro column only Metal5 and TopMetal1 pass, so every net between
# the channels runs vertically on TopMetal1 over a bank or on Metal2 and
# Metal4 in the east column. With the shared adjustments (0.65, 0.5 and 0.15)
# the first run still had 15,626 overflows after 10 extra iterations, nearly
# all vertical. Metal2 at 0.4 and TopMetal1 at 0 brought that to about 800,
# most of them vertical over the banks near their pin edges, where only a
# detour through the east column helps.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.0

source $::env(EPD_BLOCK_DIR)/antennas.tcl
