# Antenna diodes at the slice boundary

# The slice abstract carries no antenna values, so check_antennas cannot see
# long top wires into a slice pin or from a slice output into a gate. Put a
# diode beside every slice input and beside every gate that a slice drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] diodes.tcl]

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
      epd_diode $net $x $y antenna_slice_
    } elseif {[$iterm isOutputSignal]} {

      # Beside each gate that the slice drives
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [$load getInst] eq $slice} continue
        set gate [[$load getInst] getBBox]
        epd_diode $net [$gate xMax] [$gate yMin] antenna_slice_
      }
    }
  }
}
puts "antennas: placed $::epd_diode_count diodes at the slice boundary"

global_connect
detailed_placement
check_placement -verbose
