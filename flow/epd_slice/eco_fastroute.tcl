# Routing layers of the slice's reset ECO (flow/epd_slice/eco_reset.mk)
#
# The slice's global routing settings, and a Metal4 obstruction over the
# inside of each bank for this session's global and detailed route. A bank
# carries its power pins on vertical Metal4 stripes, 2.81 um wide at 5.62 um
# pitch, across its whole height, and its own Metal4 obstructions between
# them. Release 1.1's route has no Metal4 wire or via over the inside of a
# bank, and crosses the banks vertically on TopMetal1. Without the
# obstruction, four route rounds of run r24 that held every unchanged net
# left 186, 167, 184 and 211 violations, the last 207 of them shorts of ten
# rerouted nets with VDD and VSS on Metal4 over the banks. The banks' pins
# lie at their edges, outside the obstruction, and the obstruction stays in
# this session: the splice takes only the rerouted nets' wiring.

source [file join [file dirname [info script]] .. common fastroute.tcl]

# The slice's own capacities of release 1.1's global route
# (flow/epd_slice/route_layers.tcl, which also inserts diodes, so it is not
# sourced here: the splice carries no new cell). With the shared ones the
# global route of every signal net left 2,901 overflows in run r24.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.0

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal4 [$tech findLayer Metal4]
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set closed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal4 [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
    [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]
  incr closed
}
if {$closed == 0} {
  utl::error FLW 986 "eco_fastroute: no bank found to close Metal4 over"
}
puts "eco_fastroute: Metal4 obstructed over $closed banks"
