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

# Resize the arm's head cell to the buffer that leaves the arms nearest, on
# the parasitics read last. The cell keeps its nets, so each trial is timed
# on their extracted wires. A new size moves the pins' shapes, so both nets
# are routed again, and the result is known only after the next extraction.
# Returns 1 when a new size was set.
proc eco_level_clock_correct {} {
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
  return 1
}

# The level's clock alignment, called by routed_eco.tcl
proc eco_level_clock {} {
  eco_level_clock_report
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

# Write the arms' difference at both corners to the log and the report
proc eco_level_clock_report {} {
  lassign [eco_arm_offsets] slow fast
  set line [format "trunk arms: east minus west %.3f ns slow, %.3f ns fast (slice clock pins)" $slow $fast]
  puts "eco: $line"
  set report [open $::env(REPORTS_DIR)/6_1_eco_timing.rpt a]
  puts $report $line
  close $report
}
