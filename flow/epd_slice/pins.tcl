# Slice pin plan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]

# Sort the ports into the south group and the rest
set drive {}
set south_rest {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^drive\[(\d+)\]$} $name -> bit]} {
    lappend drive [list $bit $name]
  } elseif {$name in {drive_valid line_start}} {
    lappend south_rest $name
  } elseif {$name ne "clk"} {
    lappend north $name
  }
}
set south [lmap entry [lsort -integer -index 0 $drive] {lindex $entry 1}]
lappend south {*}[lsort $south_rest]

# South edge: drive bits west to east, then valid and strobe, by the south channel
set west [format %.2f [expr {0.3 * $width}]]
set east [format %.2f [expr {0.7 * $width}]]
set_io_pin_constraint -pin_names $south -region bottom:$west-$east -group -order

# North edge: clk at the centre, the rest spread along the edge
set centre [expr {0.5 * $width}]
set_io_pin_constraint -pin_names clk -region top:[format %.2f [expr {$centre - 5}]]-[format %.2f [expr {$centre + 5}]]
set_io_pin_constraint -pin_names $north -region top:*
puts "pins: [llength $south] south, [expr {[llength $north] + 1}] north"
