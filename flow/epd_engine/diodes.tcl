# Antenna diodes placed by the top's own scripts (antennas.tcl at global
# route, drt_antennas.tcl after detailed route)

# Place one sg13g2_antennanp on a net at (x, y), in database units, and put it
# into the fence that holds the spot, since no other cell may enter a fence.
# Its name is PREFIX followed by a running count of the session.
proc epd_diode {net x y prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} { utl::error FLW 971 "no sg13g2_antennanp" }
  set name $prefix[incr ::epd_diode_count]
  set diode [odb::dbInst_create $block $master $name]

  # Lift the trunk's dont_touch for the moment of the connection
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held
  $diode setLocation [expr {round($x)}] [expr {round($y)}]
  $diode setPlacementStatus PLACED

  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $diode
      }
    }
  }
  return $diode
}
if {![info exists ::epd_diode_count]} {
  set ::epd_diode_count 0
}
