# Top utilization

read_db $::env(EPD_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sum the standard cells, leaving out fill and decap
set cell_area 0.0
set cells 0
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq "epd_slice"} { lappend slices [$inst getBBox] }
    continue
  }
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  incr cells
}

# Take the rows as the core less macros and halos, since the rows are cut there
set row_area 0.0
set channel_area 0.0
set slices [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $slices]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / $dbu / $dbu}]

  # Subtract the parts of rows that lie in a channel between two slices
  for {set p 0} {$p < [llength $slices] - 1} {incr p} {
    set west [lindex $slices $p]
    set east [lindex $slices [expr {$p + 1}]]
    if {[$box yMin] < [$west yMin] || [$box yMax] > [$west yMax]} continue
    set x0 [expr {max([$box xMin], [$west xMax])}]
    set x1 [expr {min([$box xMax], [$east xMin])}]
    if {$x1 > $x0} {
      set channel_area [expr {$channel_area + ($x1 - $x0) * [$box dy] / $dbu / $dbu}]
    }
  }
}
set free_area [expr {$row_area - $channel_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]

# Report against the planned 52%
set report [open $::env(EPD_REPORT) w]
foreach line [list \
  [format "standard cells %d, %.0f um2" $cells $cell_area] \
  [format "row area %.0f um2, of which %.0f um2 in the channels between slices" $row_area $channel_area] \
  [format "utilization %.1f%% of %.0f um2, planned 52%%" $utilization $free_area]] {
  puts "utilization: $line"
  puts $report $line
}
close $report
