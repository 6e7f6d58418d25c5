# Slice clock tree follow-up

# Read the port budgets again against the built tree
set ::clock_tree_built 1
source $::env(EPD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the centre of the cell of a pin, or of the pin on a bank, in um
proc pin_location {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Return every net of the clk tree, from the port through buffers and gates
# The dummy loads that the builder adds (clkload) drive no net.
proc clock_tree_nets {} {
  set nets {}
  set queue [list [get_nets [[[[ord::get_db_block] findBTerm clk] getNet] getName]]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {![string match sg13g2_buf_* [get_property $cell ref_name]] &&
          ![string match sg13g2_dlygate* [get_property $cell ref_name]] &&
          ![string match sg13g2_slgcp_* [get_property $cell ref_name]]} continue
      if {[string match clkload* [get_full_name $cell]]} continue
      lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  return $nets
}

# Find the bank outlines
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend banks [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}

# Repeat slow clock branches
# The H-tree puts its upper branch points over the bank column, and legalization
# moves them into the middle channel and the east column. The last level then
# reaches the north channel and the south strip over up to 1,100 um, with slews
# up to 0.78 ns at the slow corner. Slow pins within 200 um of each other share
# a repeater, placed halfway along the L-shaped route on a leg clear of the
# banks. An SRAM clock pin gets one repeater next to the pin, which the SRAM
# step below then moves.
set slew_limit 0.15
set cluster_reach 200.0
for {set pass 1} {$pass <= 3} {incr pass} {
  set repeaters 0
  foreach net [clock_tree_nets] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} continue

    # Collect the slow loads of the net
    set slow {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[string match clkload* [get_full_name [get_cells -of_objects $pin]]]} continue
      if {$pass > 1 && [string match */A_CLK [get_full_name $pin]]} continue
      if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $slew_limit} {
        lappend slow $pin
      }
    }

    # Group them by distance
    while {[llength $slow] > 0} {
      lassign [pin_location [lindex $slow 0]] x0 y0
      set group {}
      set rest {}
      foreach pin $slow {
        lassign [pin_location $pin] x y
        if {abs($x - $x0) + abs($y - $y0) <= $cluster_reach} {
          lappend group $pin
        } else {
          lappend rest $pin
        }
      }
      set slow $rest

      set x 0.0
      set y 0.0
      foreach pin $group {
        lassign [pin_location $pin] px py
        set x [expr {$x + $px / [llength $group]}]
        set y [expr {$y + $py / [llength $group]}]
      }

      # Take the halfway point of the route, on a leg clear of the banks
      lassign [pin_location $driver] dx dy
      set half [expr {(abs($x - $dx) + abs($y - $dy)) / 2.0}]
      set location [list $x $y]
      if {$half > $cluster_reach && ![string match */A_CLK [get_full_name [lindex $group 0]]]} {
        set sx [expr {$x >= $dx ? 1 : -1}]
        set sy [expr {$y >= $dy ? 1 : -1}]
        set candidates {}
        foreach order {vertical horizontal} {
          if {$order eq "vertical"} {
            set first [expr {abs($y - $dy)}]
            if {$half <= $first} {
              lappend candidates [list $dx [expr {$dy + $sy * $half}]]
            } else {
              lappend candidates [list [expr {$dx + $sx * ($half - $first)}] $y]
            }
          } else {
            set first [expr {abs($x - $dx)}]
            if {$half <= $first} {
              lappend candidates [list [expr {$dx + $sx * $half}] $dy]
            } else {
              lappend candidates [list $x [expr {$dy + $sy * ($half - $first)}]]
            }
          }
        }
        set location [lindex $candidates 0]
        foreach candidate $candidates {
          lassign $candidate cx cy
          set blocked 0
          foreach bank $banks {
            lassign $bank x1 y1 x2 y2
            if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
              set blocked 1
            }
          }
          if {!$blocked} {
            set location $candidate
            break
          }
        }
      }

      insert_buffer -buffer_cell sg13g2_buf_16 -net $net -load_pins $group -location $location \
        -buffer_name clock_repeater -net_name clock_repeater_net
      incr repeaters
      puts [format "clock: pass %d, %d slow loads of %s get a repeater at (%.1f, %.1f)" \
        $pass [llength $group] [get_full_name $net] {*}$location]
    }
  }
  estimate_parasitics -placement
  puts "clock: pass $pass added $repeaters repeaters"
  if {$repeaters == 0} break
}

# Return the arrival span of the flops below a clock net
# Each buffer or gate on the way is stored with its own span, and with a flag
# when an SRAM clock pin hangs below it.
proc clock_span {net} {
  set low 1e9
  set high -1e9
  set sram 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match RM_IHPSG13_* $master]} {
      set sram 1
    } elseif {[string match clkload* [get_full_name $cell]]} {
      continue
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] ||
              [string match sg13g2_slgcp_* $master]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set span [clock_span [get_nets -of_objects $output]]
      set ::clock_spans([get_full_name $cell]) $span
      lassign $span child_low child_high child_sram
      set low [expr {min($low, $child_low)}]
      set high [expr {max($high, $child_high)}]
      set sram [expr {$sram || $child_sram}]
    } elseif {[get_property $pin is_register_clock]} {
      set arrival [get_property $pin arrival_max_rise]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
  }
  return [list $low $high $sram]
}

# Pad each early subtree at the highest buffer that can take the delay
# A delay cell goes in front of a buffer or gate when every flop below it is
# early and the latest of them stays inside the window. Subtrees with an SRAM
# clock pin are left to the next step.
proc pad_clock_tree {net shift} {
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {![info exists ::clock_spans($name)]} continue
    lassign $::clock_spans($name) low high sram
    if {$high < $low} continue
    set low [expr {$low + $shift}]
    set high [expr {$high + $shift}]
    set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    set need [expr {$::pad_floor + 0.05 - $low}]
    set room [expr {$::pad_ceiling - $high}]
    set choice ""
    if {!$sram && $need > 0.06} {
      dict for {pad delay} $::pad_cells {
        if {$delay <= $need + 0.06 && $delay <= $room} {
          set choice $pad
          set added $delay
        }
      }
    }
    if {$choice eq ""} {
      pad_clock_tree $output $shift
      continue
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $input] > 1} {
      set input [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }
    insert_buffer -buffer_cell $choice -net $net -load_pins $input -location [pin_location $input] \
      -buffer_name clock_pad -net_name clock_pad_net
    incr ::pads
    puts [format "clock: %s with flops at %.3f to %.3f ns gets %s" $name $low $high $choice]
    pad_clock_tree $output [expr {$shift + $added}]
  }

  # Pad early flops that share a net with a late repeater
  set flops {}
  set low 1e9
  set high -1e9
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $pin is_register_clock] &&
        ![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend flops $pin
      set low [expr {min($low, [get_property $pin arrival_max_rise] + $shift)}]
      set high [expr {max($high, [get_property $pin arrival_max_rise] + $shift)}]
    }
  }
  if {[llength $flops] > 0 && $::pad_floor + 0.05 - $low > 0.06 && $::pad_ceiling - $high > 0.15} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $flops -location [pin_location [lindex $flops 0]] \
      -buffer_name clock_pad -net_name clock_pad_net
    incr ::pads
    puts [format "clock: %d flops of %s at %.3f to %.3f ns get sg13g2_buf_4" [llength $flops] [get_full_name $net] $low $high]
  }
}

# Pad the early subtrees
# After the repeaters the north channel and the south strip still arrive about
# 0.35 ns after the middle channel, because their branches are longer. A window
# of 0.28 ns leaves routing some room below the 0.4 ns limit. The delays are
# those of each cell driving one sg13g2_buf_16 at the slow corner.
set window 0.28
set ::pad_cells {
  sg13g2_buf_4 0.126
  sg13g2_buf_2 0.153
  sg13g2_buf_1 0.180
  sg13g2_dlygate4sd1_1 0.295
  sg13g2_dlygate4sd2_1 0.403
  sg13g2_dlygate4sd3_1 0.719
}
set clock_root [get_nets [[[$block findBTerm clk] getNet] getName]]
for {set pass 1} {$pass <= 2} {incr pass} {
  array unset ::clock_spans
  lassign [clock_span $clock_root] earliest latest
  set ::pad_floor [expr {$latest - $window}]
  set ::pad_ceiling [expr {$latest - 0.02}]
  puts [format "clock: pass %d, flops at %.3f to %.3f ns, window starts at %.3f ns" $pass $earliest $latest $::pad_floor]
  set ::pads 0
  pad_clock_tree $clock_root 0.0
  estimate_parasitics -placement
  puts "clock: pass $pass added $::pads pads"
  if {$::pads == 0} break
}

# Hang each SRAM clock pin ahead of the flops
# The builder balances the SRAM pins against the flops with chains of delay
# buffers, which left them up to 0.36 ns after the earliest flop. The last
# buffer before each pin, or the first of its repeaters, is tried on each net up
# its chain and kept on the one that gives the pin a lead closest to 0.1 ns at
# both corners. Estimates from the chain alone missed by up to 0.1 ns, and the
# long wire to u_frame leads by 0.1 ns less at the fast corner, so every try is
# timed. The min arrival stands for the fast corner.
set sram_lead 0.1
set flops {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match *lgcp* $master] && ![string match RM_IHPSG13_* $master]} {
    lappend flops $pin
  }
}
set earliest [::tcl::mathfunc::min {*}[lmap pin $flops {get_property $pin arrival_max_rise}]]
set earliest_fast [::tcl::mathfunc::min {*}[lmap pin $flops {get_property $pin arrival_min_rise}]]
puts [format "clock: earliest flop at %.3f ns, %.3f ns at the fast corner" $earliest $earliest_fast]

foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == A_CLK"]
  set lead [expr {$earliest - [get_property $pin arrival_max_rise]}]
  set lead_fast [expr {$earliest_fast - [get_property $pin arrival_min_rise]}]
  if {min($lead, $lead_fast) >= 0.03 && max($lead, $lead_fast) <= 0.17} {
    puts [format "clock: %s stays, leads %.3f and %.3f ns" [get_full_name $pin] $lead $lead_fast]
    continue
  }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set input [get_pins -of_objects $driver -filter "direction == input"]
  set source [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  while {[string match *clock_repeater* [get_full_name [get_cells -of_objects $source]]]} {
    set driver [get_cells -of_objects $source]
    set input [get_pins -of_objects $driver -filter "direction == input"]
    set source [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  }
  set old_net [get_nets -of_objects $input]

  # Time the pin on each net up the buffer chain
  set best $old_net
  set best_error 1e9
  set net $old_net
  for {set step 0} {$step <= 5} {incr step} {
    if {$step > 0} {
      set source [get_pins -of_objects $net -filter "direction == output"]
      if {$source eq ""} break
      set buffer [get_cells -of_objects $source]
      if {![string match sg13g2_buf_* [get_property $buffer ref_name]]} break
      set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
      if {[llength [get_pins -of_objects $net -filter "direction == input"]] >= 8} continue
      disconnect_pin $old_net $input
      connect_pin $net $input
      estimate_parasitics -placement
    }
    set lead [expr {$earliest - [get_property $pin arrival_max_rise]}]
    set lead_fast [expr {$earliest_fast - [get_property $pin arrival_min_rise]}]
    set error [expr {max(abs($lead - $sram_lead), abs($lead_fast - $sram_lead))}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
      set best_leads [list $lead $lead_fast]
    }
    if {$step > 0} {
      disconnect_pin $net $input
      connect_pin $old_net $input
    }
  }
  if {$best eq $old_net} {
    puts [format "clock: %s stays, leads %.3f and %.3f ns" [get_full_name $pin] {*}$best_leads]
    estimate_parasitics -placement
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
  estimate_parasitics -placement
  puts [format "clock: %s moves to %s, leads %.3f and %.3f ns, %d buffers deleted" \
    [get_full_name $pin] [get_full_name $best] {*}$best_leads $deleted]
}

# Delay the SRAM pins that lead by too much
# A pin at the end of its chain can only be delayed by one more buffer, which
# adds about 0.1 ns at the slow corner and 0.05 ns at the fast one.
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == A_CLK"]
  set arrival [get_property $pin arrival_max_rise]
  if {$earliest - $arrival > 0.2} {
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [pin_location $pin] -buffer_name clock_sram_pad -net_name clock_sram_pad_net
    puts [format "clock: %s at %.3f ns gets sg13g2_buf_8" [get_full_name $pin] $arrival]
  }
}
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
# The hold cells gather at the bank pins, and the north channel filled up at
# its west end, so cells may move as far as the east column.
repair_timing_helper
detailed_placement -max_displacement {1000 400}
check_placement -verbose
