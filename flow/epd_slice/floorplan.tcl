# Slice floorplan

set targets [exec python3 $::env(EPD_COMMON_DIR)/targets.py $::env(EPD_TARGETS)]
source $::env(EPD_BLOCK_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the SRAMs by master
set master_name [dict get $targets macros master]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $master_name} {
    lappend macros $inst
  }
}
set expected [dict get $targets macros count]
if {[llength $macros] != $expected} {
  error "floorplan: found [llength $macros] instances of $master_name, expected $expected"
}
puts "floorplan: [llength $macros] instances of $master_name"

# Stack the banks on the west edge of the core
set master [[lindex $macros 0] getMaster]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
lassign [slice_stack $targets $macro_height $row_height] core_height placed
set halo [dict get $targets halo_um]
set to_dbu {{value dbu} {expr {round($value * $dbu)}}}

foreach entry $placed {
  lassign $entry bank orientation y

  # Match the bank by its own level in the instance name
  set found [lsearch -all -inline -regexp [lmap inst $macros {$inst getName}] "(^|\[/.\])${bank}(\[/.\]|$)"]
  if {[llength $found] != 1} {
    error "floorplan: bank $bank matches [llength $found] SRAM instances ($found)"
  }
  set inst [$block findInst [lindex $found 0]]

  # Place it, pins toward its channel
  $inst setOrient $orientation
  $inst setLocation [$core xMin] [expr {[$core yMin] + [apply $to_dbu $y $dbu]}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s at (%.2f, %.2f) %s" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orientation]

  # Keep cells out of a halo, wider on the pin side and the east side
  set below [expr {$orientation eq "R0" ? [dict get $halo pin_side] : [dict get $halo back]}]
  set above [expr {$orientation eq "MX" ? [dict get $halo pin_side] : [dict get $halo back]}]
  set x1 [$core xMin]
  set y1 [expr {max([$core yMin], [$box yMin] - [apply $to_dbu $below $dbu])}]
  set x2 [expr {[$box xMax] + [apply $to_dbu [dict get $halo east] $dbu]}]
  set y2 [expr {min([$core yMax], [$box yMax] + [apply $to_dbu $above $dbu])}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

# Remove the rows under the macros
cut_rows
