# Slice clock tree follow-up

# Read the port budgets again against the built tree
set ::clock_tree_built 1
source $::env(EPD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find clock sinks with a slow edge, by net
# The H-tree puts branch points over the macro column, and legalization moves
# those buffers into the channels, so a few nets reach sinks 700 um away.
# A general repair_clock_nets buffered every long branch and widened the
# spread from 0.86 to 1.44 ns, so only the slow sinks get a buffer.
set slew_limit 0.15
set sinks [all_registers -clock_pins]
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  lappend sinks [get_pins -of_objects $cell -filter "lib_pin_name == A_CLK"]
}
set slow_nets {}
foreach pin $sinks {
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $slew_limit} {
    dict lappend slow_nets [get_full_name [get_nets -of_objects $pin]] $pin
  }
}

# Drive each group from a buffer at its centre
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
dict for {name pins} $slow_nets {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $pins]}]
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] -load_pins $pins -location [list $x $y] \
    -buffer_name clock_slew_buffer -net_name clock_slew_net
  puts [format "clock: %d sinks of %s get a buffer at (%.1f, %.1f)" [llength $pins] $name $x $y]
}
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
# The hold cells gather at the bank pins, and the north channel filled up at
# its west end, so cells may move as far as the east column.
repair_timing_helper
detailed_placement -max_displacement {1000 400}
check_placement -verbose
