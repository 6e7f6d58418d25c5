# Alignment of the clock trunk's two arms in the routed top ECO
#
# The trunk (clock.tcl) is an H of equal branches, balanced on placement
# parasitics: there the four slice clock pins arrived within 0.026 ns of each
# other. Routed and extracted, in run r14 the east arm's nets carried 25 to
# 35% more capacitance than the west arm's (clk_trunk_east 279 fF against
# 222 fF, clk_trunk_east_repeat 123 fF against 90 fF, with 380 um of Metal4
# jogs on the east arm), so that u_slice2 and u_slice3 took the clock 0.09 to
# 0.105 ns after u_slice0 and u_slice1 at the slow corner (0.072 ns at the
# fast one), against the 0.1 ns that the four pins may differ by.
#
# Two ways of aligning the arms are written here. The flow uses the first;
# EPD_TRUNK_AT_HEAD=1 in the environment of the final stage selects the
# second, whose ECO did not finish in run r16 (below).
#
# 1. At the arm's end (run r15). The early arm gets one buffer ahead of its
# arm buffer. That delays the arm's two slice pins and the pads of its two
# top regions alike, so the top registers stay aligned with the slice below
# them. The cell is chosen by trial among the buffers: the one that leaves
# the smaller difference of the arms' mean slice pin arrival at the worse of
# the two corners. The new cell stands beside the arm buffer's input, so its
# input keeps the routed wire's delay, which the trial adds back, since the
# extraction has no node for the new pin yet. Nothing is changed unless the
# arms differ by more than 0.03 ns at a corner and the best cell leaves at
# least 0.02 ns less. In run r15 the long wire then ended at the new cell's
# small gate; the antenna rounds put a diode on that wire (ANTENNA_81), whose
# route and load took the west arm 0.052 ns later than the ECO had measured,
# and the arms ended 0.121 ns apart at the slow corner (0.052 ns after the
# alignment itself).
#
# 2. At the arm's head (run r16). The early arm gets one buffer between its
# repeat buffer and the long wire to its arm buffer: the repeat buffer then
# drives a short net, and the new cell drives the long wire, which still
# ends at the arm buffer's large gate. The first cell is the strongest
# buffer, which adds the least delay. Once the block is routed and extracted
# again, eco_level_clock_correct tries each buffer in its place on the new
# parasitics and keeps the one that leaves the arms nearest, and the ECO
# calls it again once its other repairs are done, since those repairs and
# their diodes can load the arms' wires. A new size is taken only if it
# leaves at least 0.02 ns less. In run r16 the head cell brought the arms
# from 0.139/0.088 to 0.042/0.051 ns apart (slow/fast) once routed and
# extracted, but the repairs that followed took another course than in r15,
# and a later detailed route stayed in one worker's start-up
# (runs/r16_trunk_head.rst).

# The buffers tried at the arm's head, strongest first
set ::eco_trunk_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set ::eco_trunk_delay ""

# Mean arrival of the slice clock pins below one arm at one corner
proc eco_arm_arrival {side corner} {
  set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
  set sum 0.0
  set count 0
  foreach leaf [get_cells clk_trunk_slice*_buffer] {
    set leaf_input [get_pins [get_full_name $leaf]/A]
    set arm [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $leaf_input] -filter "direction == output"]]
    if {[get_full_name $arm] ne "clk_trunk_${side}_buffer"} continue
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $leaf]/X]] -filter "direction == input"] {
      if {[get_property [get_cells -of_objects $pin] ref_name] ne "epd_slice"} continue
      set sum [expr {$sum + [get_property $pin $property]}]
      incr count
    }
  }
  if {$count != 2} {
    utl::error FLW 990 "eco: the $side trunk arm reaches $count slice clock pins, expected 2"
  }
  return [expr {$sum / $count}]
}

# Arrival difference of the arms, east minus west, at both corners. A slack
# query first brings the timing graph up to date: an arrival asked of a pin
# that the graph does not hold yet stops the session.
proc eco_arm_offsets {} {
  worst_slack -max
  return [list [expr {[eco_arm_arrival east slow] - [eco_arm_arrival west slow]}] \
               [expr {[eco_arm_arrival east fast] - [eco_arm_arrival west fast]}]]
}

proc eco_level_clock_head {slow fast} {
  set early [expr {$slow > 0 ? "west" : "east"}]

  # The new cell and net, made in the database: the resizer's insert_buffer
  # refuses a driver on a dont_touch net, as the trunk's are
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set repeat [$block findInst clk_trunk_${early}_repeat_buffer]
  if {$repeat eq "NULL"} {
    utl::error FLW 991 "eco: no repeat buffer clk_trunk_${early}_repeat_buffer on the trunk"
  }
  set output [$repeat findITerm X]
  set long [$output getNet]
  set cell [lindex $::eco_trunk_cells 0]
  set db_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clk_trunk_${early}_delay]
  set head [odb::dbNet_create $block clk_trunk_${early}_head]
  $head setSigType CLOCK
  # Lift the trunk's dont_touch for the moment of the edit
  set held_net [$long isDoNotTouch]
  set held_inst [$repeat isDoNotTouch]
  $long setDoNotTouch 0
  $repeat setDoNotTouch 0
  lassign [eco_pin_location [get_pins clk_trunk_${early}_repeat_buffer/X]] x y
  $output disconnect
  $output connect $head
  [$db_buffer findITerm A] connect $head
  [$db_buffer findITerm X] connect $long
  $db_buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $db_buffer setPlacementStatus PLACED
  # Tie the new cell's supplies before it is marked: global_connect skips
  # dont_touch cells (ODB-0383), and in the first sign-off of run r15 the
  # grid check found the trunk's new cell's VDD and VSS on no net
  global_connect
  $long setDoNotTouch $held_net
  $repeat setDoNotTouch $held_inst
  $head setDoNotTouch 1
  $db_buffer setDoNotTouch 1
  set ::eco_trunk_delay clk_trunk_${early}_delay
  eco_edit [format "clk_trunk_%s_repeat_buffer/X: %s added at the arm's head, trunk arms %.3f/%.3f ns apart before (slow/fast)" \
    $early $cell $slow $fast] [list $long $head]
  return 1
}

# Resize the arm's delay cell to the buffer that leaves the arms nearest, on
# the parasitics read last. The cell keeps its nets, so each trial is timed
# on their extracted wires. A new size moves the pins' shapes, so both nets
# are routed again, and the result is known only after the next extraction.
# Returns 1 when a new size was set.
proc eco_trunk_correct {} {
  if {$::eco_trunk_delay eq ""} {
    return 0
  }
  lassign [eco_arm_offsets] slow fast
  set now [expr {max(abs($slow), abs($fast))}]
  puts [format "eco: trunk arms %.3f ns apart slow, %.3f ns fast, with %s at the head" $slow $fast \
    [get_property [get_cells $::eco_trunk_delay] ref_name]]
  if {$now <= 0.03} {
    return 0
  }
  set cell [get_cells $::eco_trunk_delay]
  set db_inst [sta::sta_to_db_inst $cell]
  set was [[$db_inst getMaster] getName]
  set nets [list [[$db_inst findITerm A] getNet] [[$db_inst findITerm X] getNet]]
  set held {}
  foreach net $nets {
    lappend held [$net isDoNotTouch]
    $net setDoNotTouch 0
  }
  $db_inst setDoNotTouch 0
  set best ""
  set best_left [expr {$now - 0.02}]
  foreach candidate $::eco_trunk_cells {
    replace_cell $cell $candidate
    lassign [eco_arm_offsets] trial_slow trial_fast
    set left [expr {max(abs($trial_slow), abs($trial_fast))}]
    puts [format "eco: trunk arm head %s: arms %.3f ns apart slow, %.3f ns fast" $candidate $trial_slow $trial_fast]
    if {$candidate ne $was && $left < $best_left} {
      set best $candidate
      set best_left $left
      set best_slow $trial_slow
      set best_fast $trial_fast
    }
  }
  if {$best eq ""} {
    replace_cell $cell $was
    $db_inst setDoNotTouch 1
    foreach net $nets flag $held {
      $net setDoNotTouch $flag
    }
    puts "eco: no other size brings the trunk arms nearer, $was kept"
    return 0
  }
  replace_cell $cell $best
  # A larger cell may overlap its neighbours, so the legalizer may move it
  $db_inst setPlacementStatus PLACED
  global_connect
  $db_inst setDoNotTouch 1
  foreach net $nets flag $held {
    $net setDoNotTouch $flag
  }
  eco_edit [format "%s: %s resized to %s, trunk arms from %.3f/%.3f to about %.3f/%.3f ns apart (slow/fast)" \
    $::eco_trunk_delay $was $best $slow $fast $best_slow $best_fast] $nets
  return 1
}

proc eco_level_clock_arm_end {slow fast} {
  set early [expr {$slow > 0 ? "west" : "east"}]
  set sign [expr {$slow > 0 ? 1 : -1}]
  set now [expr {max(abs($slow), abs($fast))}]

  # The routed wire delay into the arm buffer, which the new pin loses until
  # the next extraction
  worst_slack -max
  set arm_input [get_pins clk_trunk_${early}_buffer/A]
  set source [get_nets -of_objects $arm_input]
  set driver [get_pins -of_objects $source -filter "direction == output"]
  set wire(slow) [expr {[get_property $arm_input arrival_max_rise] - [get_property $driver arrival_max_rise]}]
  set wire(fast) [expr {[get_property $arm_input arrival_min_rise] - [get_property $driver arrival_min_rise]}]

  # The new cell and net, made in the database: the resizer's insert_buffer
  # refuses a load pin on a dont_touch cell, as the trunk's are
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # The candidates and the pick are those of the run whose later stages
  # ended. On the top of run r15 this list chose an sg13g2_buf_2 (the arms
  # ended 0.052 ns apart slow, 0.010 ns fast, once routed and extracted), and
  # the ECO's setup round then routed; its small gate broke the antenna rule
  # on the arm's wire, which the antenna rounds now repair (routed_eco.tcl).
  # Two other picks, an sg13g2_buf_4 with a diode beside it and an
  # sg13g2_buf_16, each left the detailed route of the setup round that
  # follows in one worker's start-up (a "guides tiles" iteration, FlexGCWorker
  # init) for over 20 minutes on one thread, and those runs were stopped.
  set cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
  set db_source [sta::sta_to_db_net $source]
  set db_arm [[sta::sta_to_db_inst [get_cells clk_trunk_${early}_buffer]] findITerm A]
  set db_buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cells 0]] clk_trunk_${early}_delay]
  set db_new [odb::dbNet_create $block clk_trunk_${early}_delayed]
  $db_new setSigType CLOCK
  # Lift the trunk's dont_touch for the moment of the edit
  set held_net [$db_source isDoNotTouch]
  set held_inst [[$db_arm getInst] isDoNotTouch]
  $db_source setDoNotTouch 0
  [$db_arm getInst] setDoNotTouch 0
  $db_arm disconnect
  [$db_buffer findITerm A] connect $db_source
  [$db_buffer findITerm X] connect $db_new
  $db_arm connect $db_new
  lassign [eco_pin_location $arm_input] x y
  $db_buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $db_buffer setPlacementStatus PLACED
  set buffer [get_cells clk_trunk_${early}_delay]
  set buffer_input [get_pins clk_trunk_${early}_delay/A]

  set best ""
  set best_left [expr {$now - 0.02}]
  foreach cell $cells {
    replace_cell $buffer $cell
    worst_slack -max
    # Wire delay to the new pin as it was to the arm buffer
    set lost_slow [expr {$wire(slow) - ([get_property $buffer_input arrival_max_rise] - [get_property $driver arrival_max_rise])}]
    set lost_fast [expr {$wire(fast) - ([get_property $buffer_input arrival_min_rise] - [get_property $driver arrival_min_rise])}]
    lassign [eco_arm_offsets] trial_slow trial_fast
    set trial_slow [expr {$trial_slow - $sign * $lost_slow}]
    set trial_fast [expr {$trial_fast - $sign * $lost_fast}]
    set left [expr {max(abs($trial_slow), abs($trial_fast))}]
    puts [format "eco: trunk arm delay %s: arms %.3f ns apart slow, %.3f ns fast" $cell $trial_slow $trial_fast]
    if {$left < $best_left} {
      set best $cell
      set best_left $left
      set best_slow $trial_slow
      set best_fast $trial_fast
    }
  }

  if {$best eq ""} {
    $db_arm disconnect
    odb::dbInst_destroy $db_buffer
    odb::dbNet_destroy $db_new
    $db_arm connect $db_source
    $db_source setDoNotTouch $held_net
    [$db_arm getInst] setDoNotTouch $held_inst
    puts "eco: no buffer brings the trunk arms nearer, none added"
    return 0
  }
  replace_cell $buffer $best
  # Tie the new cell's supplies before it is marked: global_connect skips
  # dont_touch cells (ODB-0383), and in the first sign-off of run r15 the
  # grid check found clk_trunk_west_delay's VDD and VSS on no net
  global_connect
  $db_source setDoNotTouch $held_net
  [$db_arm getInst] setDoNotTouch $held_inst
  $db_new setDoNotTouch 1
  $db_buffer setDoNotTouch 1
  eco_edit [format "clk_trunk_%s_buffer/A: %s added, trunk arms from %.3f/%.3f to about %.3f/%.3f ns apart (slow/fast)" \
    $early $best $slow $fast $best_slow $best_fast] [list $db_source $db_new]

  # Size the cell again once routed and extracted. On the top of run r20 the
  # trial put the arms at -0.015/0.026 ns with an sg13g2_buf_2, and the
  # extraction after routing read -0.068/-0.006 ns.
  set ::eco_trunk_delay clk_trunk_${early}_delay
  set ::eco_trunk_cells $cells
  return 1
}

# Align the trunk's arms, at the arm's end or at its head
proc eco_trunk_align {} {
  lassign [eco_arm_offsets] slow fast
  if {abs($slow) <= 0.03 && abs($fast) <= 0.03} {
    return 0
  }
  if {$slow * $fast < 0} {
    puts "eco: the arms lead at different corners, so a delay would not align them"
    return 0
  }
  if {[info exists ::env(EPD_TRUNK_AT_HEAD)] && $::env(EPD_TRUNK_AT_HEAD) eq "1"} {
    return [eco_level_clock_head $slow $fast]
  }
  return [eco_level_clock_arm_end $slow $fast]
}

# Regions of top registers against the slice below them
#
# The clock stage aligns each region's registers to the middle of the flop
# window of the slice below it, on placement parasitics, within 0.05 ns, so
# the region's pads are sized again here on the extracted wires. Each region's clock passes a chain of sg13g2_buf_4 pads
# (clk_delay_region*) ahead of its tap, each driving the next alone, so a
# resized pad keeps its nets and every trial is timed exactly. One pad at a
# time is resized, the change that leaves the middle of the region's flops
# nearest the middle of the slice's flops at the worse corner, until the
# region is within 0.02 ns or no change gains 0.005 ns.
source [file join [file dirname [info script]] slice_window.tcl]
set ::eco_region_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1}

# The flop clock pins below a region's tap, through buffers and clock gates
proc eco_region_flops {p} {
  set flops {}
  set queue [list [get_nets -of_objects [get_pins clk_top${p}_buffer/X]]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[eco_clock_cell $cell] ne ""} {
        lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[get_property $pin is_register_clock] &&
                ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        lappend flops $pin
      }
    }
  }
  return $flops
}

# The slice's flop middle less the region's, slow and fast
proc eco_region_offsets {p flops} {
  set offsets {}
  set pin [get_pins u_slice$p/clk]
  foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} slew {slew_max_rise slew_min_rise} {
    set arrivals [lmap flop $flops {get_property $flop $property}]
    set middle [expr {([::tcl::mathfunc::min {*}$arrivals] + [::tcl::mathfunc::max {*}$arrivals]) / 2.0}]
    lassign [epd_slice_flop_window $corner [get_property $pin $slew]] first last
    lappend offsets [expr {[get_property $pin $property] + ($first + $last) / 2.0 - $middle}]
  }
  return $offsets
}

proc eco_region_error {offsets} {
  return [expr {max(abs([lindex $offsets 0]), abs([lindex $offsets 1]))}]
}

# Resize the pads of each region; returns 1 when a size changed
proc eco_region_align {} {
  worst_slack -max
  set changed 0
  for {set p 0} {$p < 4} {incr p} {
    set flops [eco_region_flops $p]
    set pads {}
    set input [get_pins clk_top${p}_buffer/A]
    while {1} {
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
      if {![string match clk_delay_region* [get_full_name $driver]]} break
      lappend pads $driver
      set input [get_pins -of_objects $driver -filter "direction == input"]
    }
    set before [eco_region_offsets $p $flops]
    if {[llength $pads] == 0 || [llength $flops] == 0} {
      puts [format "eco: region%d has %d pads and %d flops, left as it is" $p [llength $pads] [llength $flops]]
      continue
    }
    set held {}
    foreach pad $pads {
      set db_inst [sta::sta_to_db_inst $pad]
      lappend held [$db_inst isDoNotTouch]
      $db_inst setDoNotTouch 0
    }
    set was [lmap pad $pads {get_property $pad ref_name}]
    set now $before
    for {set step 0} {$step < 12 && [eco_region_error $now] > 0.02} {incr step} {
      set best ""
      set best_error [expr {[eco_region_error $now] - 0.005}]
      foreach pad $pads {
        set size [get_property $pad ref_name]
        foreach candidate $::eco_region_cells {
          if {$candidate eq $size} continue
          replace_cell $pad $candidate
          set trial [eco_region_offsets $p $flops]
          if {[eco_region_error $trial] < $best_error} {
            set best [list $pad $candidate]
            set best_error [eco_region_error $trial]
            set best_offsets $trial
          }
        }
        replace_cell $pad $size
      }
      if {$best eq ""} break
      replace_cell {*}$best
      set now $best_offsets
    }
    set nets {}
    foreach pad $pads size $was flag $held {
      set db_inst [sta::sta_to_db_inst $pad]
      if {[get_property $pad ref_name] ne $size} {
        # A larger cell may overlap its neighbours, so the legalizer may move it
        $db_inst setPlacementStatus PLACED
        lappend nets [[$db_inst findITerm A] getNet] [[$db_inst findITerm X] getNet]
      }
    }
    if {[llength $nets] == 0} {
      foreach pad $pads flag $held {
        [sta::sta_to_db_inst $pad] setDoNotTouch $flag
      }
      puts [format "eco: region%d is %.3f ns early slow, %.3f ns fast; no pad size brings it nearer" $p {*}$before]
      continue
    }
    global_connect
    foreach pad $pads flag $held {
      [sta::sta_to_db_inst $pad] setDoNotTouch $flag
    }
    set sizes [lmap pad $pads {string map {sg13g2_ ""} [get_property $pad ref_name]}]
    eco_edit [format "region%d pads resized to %s, region from %.3f/%.3f to about %.3f/%.3f ns early (slow/fast)" \
      $p [join $sizes ", "] {*}$before {*}$now] [lsort -unique $nets]
    set changed 1
  }
  return $changed
}

# The level's clock alignment, called by routed_eco.tcl
proc eco_level_clock {} {
  eco_level_clock_report
  set arms [eco_trunk_align]
  set regions [eco_region_align]
  return [expr {$arms || $regions}]
}

# The level's correction on routed and extracted arrivals
proc eco_level_clock_correct {} {
  set arms [eco_trunk_correct]
  set regions [eco_region_align]
  return [expr {$arms || $regions}]
}

# Write the arms' difference and each region's offset at both corners to the
# log and the report
proc eco_level_clock_report {} {
  lassign [eco_arm_offsets] slow fast
  set lines [list [format "trunk arms: east minus west %.3f ns slow, %.3f ns fast (slice clock pins)" $slow $fast]]
  for {set p 0} {$p < 4} {incr p} {
    lappend lines [format "region%d: the slice's flop middle less the region's %.3f ns slow, %.3f ns fast" \
      $p {*}[eco_region_offsets $p [eco_region_flops $p]]]
  }
  set report [open $::env(REPORTS_DIR)/6_1_eco_timing.rpt a]
  foreach line $lines {
    puts "eco: $line"
    puts $report $line
  }
  close $report
}
