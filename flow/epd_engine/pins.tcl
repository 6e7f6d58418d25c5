# Top pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set centre_x [expr {$die_x1 / 2.0}]

proc epd_track {layer_name along value} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set coords [expr {$along eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set target [expr {round($value * [$block getDbUnitsPerMicron])}]
  set best [lindex $coords 0]
  foreach coord $coords {
    if {abs($coord - $target) < abs($best - $target)} { set best $coord }
  }
  return [expr {$best / double([$block getDbUnitsPerMicron])}]
}

proc epd_pin {name layer x y} {
  if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
    utl::error FLW 911 "no port $name"
  }
  if {$layer eq "Metal2"} {
    set x [epd_track Metal2 x $x]
    set size {0.3 0.8}
  } else {
    set y [epd_track Metal3 y $y]
    set size {0.8 0.3}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

proc epd_iterm_x {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { utl::error FLW 912 "no pin $inst_name/$pin_name" }
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Panel outputs straight below each slice's drive pins
for {set p 0} {$p < 4} {incr p} {
  for {set j 0} {$j < 20} {incr j} {
    epd_pin "panel_drive\[[expr {20 * $p + $j}]\]" Metal2 [epd_iterm_x u_slice$p "drive\[$j\]"] 0
  }
  epd_pin "panel_valid\[$p\]" Metal2 [epd_iterm_x u_slice$p drive_valid] 0
}

# Panel strobes in the centre channel
set channel_x [expr {([[[$block findInst u_slice1] getBBox] xMax] + [[[$block findInst u_slice2] getBBox] xMin]) \
  / 2.0 / $dbu}]
epd_pin panel_line_start Metal2 [expr {$channel_x - 2.4}] 0
epd_pin panel_frame_start Metal2 [expr {$channel_x + 2.4}] 0

# Host stream on the west edge, level with the rows of the north strip that
# run between the slices and the overlay buffers. Level with the overlay
# buffers themselves, the ports faced 20 um of core without rows: in run r14
# the nearest cells on host_data[5] and host_data[11], delay cells of the
# hold repair, stood 115 um from their ports, and the Metal2 that the two
# inputs took down to them broke the antenna ratio (209 and 243 against 200)
# with no room for a diode beside the gates.
set host_ports {host_valid host_ready host_last host_layer}
for {set bit 31} {$bit >= 0} {incr bit -1} { lappend host_ports "host_data\[$bit\]" }
set strip_y0 0
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set strip_y0 [expr {max($strip_y0, [[[$block findInst $name] getBBox] yMax])}]
}
set strip_y1 [[[$block findInst u_compositor/u_overlay0/u_macro] getBBox] yMin]
set host_span [expr {([llength $host_ports] - 1) * 2.52}]
if {($strip_y1 - $strip_y0) / double($dbu) < $host_span + 8.0} {
  utl::error FLW 915 "the rows below the overlay buffers are too short for [llength $host_ports] host ports"
}
set y [expr {($strip_y0 + $strip_y1) / 2.0 / $dbu + $host_span / 2.0}]
foreach name $host_ports {
  epd_pin $name Metal3 0 $y
  set y [expr {$y - 2.52}]
}

# Clock and reset at the centre of the north edge
epd_pin clk Metal2 $centre_x $die_y1
epd_pin rst_n Metal2 [expr {$centre_x - 9.6}] $die_y1

# Scan ports west of the centre
set scan_ports {scan_mode scan_en}
for {set bit 0} {$bit <= 10} {incr bit} { lappend scan_ports "scan_in\[$bit\]" "scan_out\[$bit\]" }
set x [expr {$centre_x - 24.0}]
foreach name $scan_ports {
  epd_pin $name Metal2 $x $die_y1
  set x [expr {$x - 4.8}]
}

# APB and interrupt centred over the APB registers' guide
set guide [$block findRegion apb_guide]
if {$guide eq "NULL"} { utl::error FLW 914 "no region apb_guide for the APB pins" }
set box [lindex [$guide getBoundaries] 0]
set apb_ports {apb_psel apb_penable apb_pwrite}
for {set bit 11} {$bit >= 0} {incr bit -1} { lappend apb_ports "apb_paddr\[$bit\]" }
for {set bit 31} {$bit >= 0} {incr bit -1} { lappend apb_ports "apb_pwdata\[$bit\]" }
lappend apb_ports apb_pclk apb_presetn
for {set bit 31} {$bit >= 0} {incr bit -1} { lappend apb_ports "apb_prdata\[$bit\]" }
lappend apb_ports apb_pready apb_pslverr irq
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - ([llength $apb_ports] - 1) * 4.8 / 2.0}]
foreach name $apb_ports {
  epd_pin $name Metal2 $x $die_y1
  set x [expr {$x + 4.8}]
}

# Every port must have a place by now
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 913 "port [$bterm getName] has no place"
  }
}
