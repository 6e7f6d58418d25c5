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

# Hang each SRAM clock pin ahead of the flops
# The builder balances the SRAM pins against the flops with chains of delay
# buffers, which left them up to 0.36 ns after the earliest flop. The last
# buffer before each pin is moved up its chain to the net that gives the pin
# a lead of about 0.1 ns, and buffers left without a load are deleted.
set sram_lead 0.1
set earliest 1e9
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match *lgcp* $master] && ![string match RM_IHPSG13_* $master]} {
    set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
  }
}
set target [expr {$earliest - $sram_lead}]
puts [format "clock: earliest flop at %.3f ns, SRAM target %.3f ns" $earliest $target]

# Take a second pass, since a moved buffer also changes the wire it drives
for {set pass 1} {$pass <= 2} {incr pass} {
  foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == A_CLK"]
    set arrival [get_property $pin arrival_max_rise]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set input [get_pins -of_objects $driver -filter "direction == input"]
    set old_net [get_nets -of_objects $input]
    set offset [expr {$arrival - [get_property $input arrival_max_rise]}]

    # Walk up the buffers and keep the net closest to the target
    set best $old_net
    set best_arrival $arrival
    set net $old_net
    while {true} {
      set source [get_pins -of_objects $net -filter "direction == output"]
      if {$source eq ""} break
      set buffer [get_cells -of_objects $source]
      if {![string match sg13g2_buf_* [get_property $buffer ref_name]]} break
      set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
      set source [get_pins -of_objects $net -filter "direction == output"]
      if {$source eq ""} break
      set estimate [expr {[get_property $source arrival_max_rise] + $offset}]
      if {$estimate < $target - $sram_lead} break
      set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
      if {$fanout < 8 && abs($estimate - $target) < abs($best_arrival - $target)} {
        set best $net
        set best_arrival $estimate
      }
    }
    if {$best eq $old_net} {
      puts [format "clock: pass %d, %s stays at %.3f ns" $pass [get_full_name $pin] $arrival]
      continue
    }

    # Move the buffer input, then delete the buffers that drive nothing
    disconnect_pin $old_net $input
    connect_pin $best $input
    set net $old_net
    set deleted 0
    while {[llength [get_pins -of_objects $net -filter "direction == input"]] == 0} {
      set source [get_pins -of_objects $net -filter "direction == output"]
      if {$source eq ""} break
      set buffer [get_cells -of_objects $source]
      set upstream [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
      delete_instance $buffer
      delete_net $net
      incr deleted
      set net $upstream
    }
    puts [format "clock: pass %d, %s moves from %.3f to about %.3f ns on %s, %d buffers deleted" \
      $pass [get_full_name $pin] $arrival $best_arrival [get_full_name $best] $deleted]
    estimate_parasitics -placement
  }
}

# Repair setup and hold at both corners, then legalize
# The hold cells gather at the bank pins, and the north channel filled up at
# its west end, so cells may move as far as the east column.
repair_timing_helper
detailed_placement -max_displacement {1000 400}
check_placement -verbose
