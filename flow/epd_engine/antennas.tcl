# Antenna diodes at the slice boundary

# The slice abstract carries no antenna values, so check_antennas cannot see
# long top wires into a slice pin or from a slice output into a gate. Put a
# diode beside every slice input and beside every gate that a slice drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} { utl::error FLW 971 "no sg13g2_antennanp" }

proc epd_diode {net x y} {
  set block [ord::get_db_block]
  set name antenna_slice_[incr ::epd_diode_count]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]

  # Lift the trunk's dont_touch for the moment of the connection
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held
  $diode setLocation [expr {round($x)}] [expr {round($y)}]
  $diode setPlacementStatus PLACED

  # Join the fence that holds the spot, since other cells may not enter it
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $diode
      }
    }
  }
}

set ::epd_diode_count 0
set row_height [expr {round(3.78 * $dbu)}]
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "epd_slice"} continue
  set box [$slice getBBox]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {

      # Beside the pin, just outside the slice edge that holds it
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {[$pin yMin] <= [$box yMin]} {
        set y [expr {[$box yMin] - 2 * $row_height}]
      } else {
        set y [expr {[$box yMax] + $row_height}]
      }
      epd_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {

      # Beside each gate that the slice drives
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [$load getInst] eq $slice} continue
        set gate [[$load getInst] getBBox]
        epd_diode $net [$gate xMax] [$gate yMin]
      }
    }
  }
}
puts "antennas: placed $::epd_diode_count diodes at the slice boundary"

global_connect
detailed_placement
check_placement -verbose
