# Global routing layers of the slice's reset ECO (flow/epd_slice/eco_reset.mk)
#
# The flow's settings, and no Metal4 over the inside of a bank. A bank carries
# its power pins on vertical Metal4 stripes, 2.81 um wide at 5.62 um pitch,
# across its whole height, with the grid's vias on them, so a signal crosses a
# bank vertically on TopMetal1, as release 1.1's route does. Among the held
# wiring of the ECO, the global route put vertical guides on Metal4 over the
# banks, and four route rounds of run r24 left 186, 167, 184 and 211
# violations, the last 207 of them shorts of ten nets with VDD and VSS on
# Metal4 over the banks. The banks' pins lie at their edges, outside the
# closed region.

source [file join [file dirname [info script]] .. common fastroute.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set margin 10.0
set closed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} continue
  set box [$inst getBBox]
  set region [list [expr {[$box xMin] / double($micron) + $margin}] [expr {[$box yMin] / double($micron) + $margin}] \
                   [expr {[$box xMax] / double($micron) - $margin}] [expr {[$box yMax] / double($micron) - $margin}]]
  set_global_routing_region_adjustment $region -layer Metal4 -adjustment 1.0
  incr closed
}
if {$closed == 0} {
  utl::error FLW 986 "eco_fastroute: no bank found to close Metal4 over"
}
puts "eco_fastroute: Metal4 closed over $closed banks"
