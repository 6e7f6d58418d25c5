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

# Keep the routes out of the west margin
# The core starts 9.6 um in from the west edge, and in run r10 the router ran
# 60 nets between the channels through that margin on Metal2 to Metal4, clock
# branches among them. Those detours made the slowest slews and the south
# strip's clock 0.25 ns late, and the top, whose channel meets the margin,
# cannot see them. A blockage on every routing layer sends them over the banks
# on TopMetal1 or through the east column.
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 1} continue
  if {[$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} continue
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$core xMin] [$die yMax]
}
puts "route_layers: routing blockage over the west margin, [expr {([$core xMin] - [$die xMin]) / 1000.0}] um wide"

source $::env(EPD_BLOCK_DIR)/antennas.tcl
