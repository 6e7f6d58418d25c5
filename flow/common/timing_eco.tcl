# Timing and electrical ECO on a routed database
#
# Sourced by a block's ECO stage after load_design, with the flow's corners
# slow and fast loaded. The procedures extract the routed block as sign-off
# does (the kit's OpenRCX rules, sign-off's via resistance per cut, wire
# capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one,
# resistance unscaled), insert cells against hold, slew and capacitance misses
# on those parasitics, and route only the nets that changed.

# Via resistance per cut in ohms, as the sign-off extraction sets it
set ::eco_via_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set ::eco_cap_scale {slow 1.12 fast 0.88}
set ::eco_edits {}
set ::eco_nets {}
set ::eco_dir [file dirname [file normalize [info script]]]

# Extract the routed block and read it at each corner
proc eco_extract {tag} {
  set tech [ord::get_db_tech]
  dict for {name ohms} $::eco_via_ohms {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      utl::error FLW 980 "eco: no layer $name for its via resistance"
    }
    $layer setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  set nominal $::env(RESULTS_DIR)/eco_${tag}_nominal.spef
  write_spef $nominal
  set text [read [set stream [open $nominal]]]
  close $stream
  dict for {corner scale} $::eco_cap_scale {
    set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
    if {$count != 1} {
      utl::error FLW 981 "eco: the SPEF has no capacitance unit line of 1 PF"
    }
    set path $::env(RESULTS_DIR)/eco_${tag}_$corner.spef
    set stream [open $path w]
    puts -nonewline $stream $scaled
    close $stream
    read_spef -corner $corner $path
  }
  file delete $nominal
}

# Setup and hold at both corners, and electrical misses, to the log and a report
proc eco_report {title} {
  set report [open $::env(REPORTS_DIR)/6_1_eco_timing.rpt a]
  set line [format "%s: setup slow %.3f ns (TNS %.3f), hold fast %.3f ns (TNS %.3f), hold slow %.3f ns" $title \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] [worst_slack -min -corner slow]]
  puts $report $line
  puts "eco: $line"
  # The fanout count crashes this OpenSTA (CheckFanouts), so fanout is left out here.
  set counts [format "slew %d, capacitance %d" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $report "$title: electrical violators $counts"
  puts "eco: $title: electrical violators $counts"
  close $report
}

# Read the SPEF files that eco_extract.tcl wrote in a session of its own
proc eco_read_spef {tag} {
  dict for {corner scale} $::eco_cap_scale {
    set path $::env(RESULTS_DIR)/eco_${tag}_$corner.spef
    if {![file exists $path]} {
      utl::error FLW 984 "eco: no extraction $path"
    }
    read_spef -corner $corner $path
  }
}

# Extract a written database of the block in a new session and read the result
proc eco_extract_apart {tag database} {
  set ::env(EPD_ECO_TAG) $tag
  set ::env(EPD_ECO_DB) $database
  exec openroad -no_init -no_splash -threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}] \
    -exit [file join $::eco_dir eco_extract.tcl] >@ stdout 2>@ stderr
  eco_read_spef $tag
}

# Keep every placed cell where it is, so that legalization moves only the
# ECO's own cells and no routed pin
proc eco_freeze {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
}

# Record an edit and the nets whose wires it spoils
proc eco_edit {text nets} {
  lappend ::eco_edits $text
  foreach net $nets {
    dict set ::eco_nets [$net getName] $net
  }
  puts "eco: $text"
}

# Return the location in um of an instance pin, or of a bank pin moved just
# outside the bank edge nearest to it
proc eco_pin_location {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lassign [$iterm getAvgXY] found x y
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set best 1e18
    foreach {distance location} [list \
        [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - 4 * $dbu}]] \
        [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + 4 * $dbu}]] \
        [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - 4 * $dbu}] $y] \
        [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + 4 * $dbu}] $y]] {
      if {$distance < $best} {
        set best $distance
        lassign $location x y
      }
    }
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Insert a cell in front of one load pin, beside the pin
proc eco_insert_before {pin cell reason} {
  set net [get_nets -of_objects $pin]
  set db_net [sta::sta_to_db_net $net]
  insert_buffer -buffer_cell $cell -net $net -load_pins $pin -location [eco_pin_location $pin] \
    -buffer_name eco_cell -net_name eco_net
  set new_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  eco_edit "[get_full_name $pin]: $cell added, $reason" [list $db_net $new_net]
}

# Insert a buffer after a driver pin, beside the driver, for all its loads
proc eco_insert_after {pin cell reason} {
  set net [get_nets -of_objects $pin]
  set db_net [sta::sta_to_db_net $net]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  # A driver of a block port alone has no cell input to move behind a buffer
  if {[llength $loads] == 0} {
    puts "eco: [get_full_name $pin] drives no cell input, left as it is ($reason)"
    return
  }
  insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location [eco_pin_location $pin] \
    -buffer_name eco_cell -net_name eco_net
  set new_net [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]]
  eco_edit "[get_full_name $pin]: $cell added for [llength $loads] loads, $reason" [list $db_net $new_net]
}

# Delay the data into each hold miss at either corner. The delay cells and
# their delays at the fast and slow corners come from the routed slice of run
# r10. The smallest cell that clears the target at both corners is taken, or
# two cells in a row, and only if the slow corner's setup keeps 0.1 ns.
set ::eco_delay_cells {
  sg13g2_buf_1 0.05 0.15
  sg13g2_dlygate4sd1_1 0.12 0.30
  sg13g2_dlygate4sd2_1 0.17 0.42
  sg13g2_dlygate4sd3_1 0.23 0.60
}
proc eco_repair_hold {target} {
  # Read every miss before any other timing query, which ends the paths' lives
  set misses {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $target] {
      dict set misses [get_full_name [get_property $path endpoint]] $corner [get_property $path slack]
    }
  }
  set setups {}
  dict for {name slacks} $misses {
    dict set setups $name [get_property [get_pins $name] slack_max]
  }

  # Try single cells, then pairs, each delay counted at its own corner
  set choices {}
  foreach {cell fast slow} $::eco_delay_cells {
    lappend choices [list $cell] $fast $slow
  }
  foreach {first fast1 slow1} $::eco_delay_cells {
    foreach {second fast2 slow2} $::eco_delay_cells {
      lappend choices [list $first $second] [expr {$fast1 + $fast2}] [expr {$slow1 + $slow2}]
    }
  }
  dict for {name slacks} $misses {
    set fast_slack [expr {[dict exists $slacks fast] ? [dict get $slacks fast] : $target}]
    set slow_slack [expr {[dict exists $slacks slow] ? [dict get $slacks slow] : $target}]
    set setup [dict get $setups $name]
    set choice ""
    foreach {cells fast slow} $choices {
      if {$fast_slack + $fast >= $target && $slow_slack + $slow >= $target && $setup - $slow >= 0.1} {
        set choice $cells
        break
      }
    }
    set text [format "hold %.3f ns fast, %.3f ns slow, setup %.3f ns" $fast_slack $slow_slack $setup]
    if {$choice eq ""} {
      puts "eco: $name $text: no delay cell fits"
      continue
    }
    foreach cell $choice {
      eco_insert_before [get_pins $name] $cell $text
    }
  }
}

# Repair setup misses at the slow corner with the resizer, on the extracted
# parasitics, then legalize its new and resized cells. Every net on a cell
# that it added, resized or moved is routed again. Pin swaps are left out,
# since they would move nets between the pins of a cell that stays.
proc eco_repair_setup {margin tag} {
  set block [ord::get_db_block]

  # The resizer estimates the nets that it changes from placement, and the
  # extraction stands for every other net
  estimate_parasitics -placement
  eco_read_spef $tag
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  repair_timing -setup -setup_margin $margin -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -repair_tns 100

  # Let the legalizer move the resized cells, then find what changed
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation] &&
        [lsearch -exact $changed $inst] < 0} {
      lappend changed $inst
    }
  }
  foreach inst $changed {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets $net
      }
    }
    eco_edit "[$inst getName]: [[$inst getMaster] getName], setup" $nets
  }
  eco_freeze
}

# Read the slow corner's extraction with its capacitance raised by a margin,
# or as extracted when the margin is 0
proc eco_read_margin {tag margin} {
  set path $::env(RESULTS_DIR)/eco_${tag}_slow.spef
  if {$margin == 0} {
    read_spef -corner slow $path
    return
  }
  set text [read [set stream [open $path]]]
  close $stream
  set scale [expr {[dict get $::eco_cap_scale slow] * (1.0 + $margin)}]
  set count [regsub -line {^\*C_UNIT \S+ PF$} $text "*C_UNIT $scale PF" scaled]
  if {$count != 1} {
    utl::error FLW 985 "eco: $path has no capacitance unit line"
  }
  set margin_path $::env(RESULTS_DIR)/eco_${tag}_slow_margin.spef
  set stream [open $margin_path w]
  puts -nonewline $stream $scaled
  close $stream
  read_spef -corner slow $margin_path
  file delete $margin_path
}

# Buffer the slew and capacitance misses at the slow corner: a bank pin gets
# a buffer beside it, any other miss a buffer beside its driver. The wire
# capacitance is raised by a margin for the check: on the top of run r13 the
# ECO's extraction put an overlay buffer's data output under its 64 fF limit
# and sign-off's at 64.13 fF.
proc eco_repair_electrical {tag margin} {
  eco_read_margin $tag $margin
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators -corner slow
  set text [utl::teeStringEnd]
  eco_read_margin $tag 0
  set seen {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line match name]} continue
    if {[lsearch -exact $seen $name] >= 0} continue
    lappend seen $name
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[get_property $pin direction] eq "input" && [string match RM_IHPSG13_* $master]} {
      eco_insert_before $pin sg13g2_buf_8 "slew at a bank pin"
    } elseif {[get_property $pin direction] eq "input"} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[lsearch -exact $seen [get_full_name $driver]] >= 0} continue
      lappend seen [get_full_name $driver]
      eco_insert_after $driver sg13g2_buf_8 "slew at [get_full_name $pin]"
    } else {
      eco_insert_after $pin sg13g2_buf_8 "capacitance or slew at the driver"
    }
  }
}

# Legalize the new cells, destroy the wires of every edited net and route
# them: a global route for guides, then a detailed route that keeps the
# wires of all other nets
proc eco_reroute {end_iteration} {
  detailed_placement
  check_placement
  dict for {name net} $::eco_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $::eco_nets] nets are routed again"
  # The global route only makes guides for the nets that lost their wires,
  # around every wire that is kept, so a dense spot can stay a track over.
  # On the top of run r16 the setup round's 104 nets left three gcells in
  # u_rect_unit one track over (GRT-0116), which stopped the ECO. Those
  # guides are then taken as they are: the detailed route may leave the
  # gcell, and the count of its violations is written below.
  set guide_args [list -congestion_report_file $::env(REPORTS_DIR)/6_1_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)]
  if {[catch {global_route {*}$guide_args} message]} {
    puts "eco: the global route ended with gcells over capacity ($message), and its guides are taken as they are"
    global_route -allow_congestion {*}$guide_args
  }
  # When fewer than about 100 violations are left after the third pass, the
  # router's next pass ("guides tiles") builds a worker over the guides of
  # each violating net. On the top, such a pass stayed in one worker's
  # start-up (FlexGCWorker init, on one thread) for over 20 minutes in two
  # runs of r15 (95 and 94 violations), and for over 12 minutes at 15 GB in
  # one of r16 (96), and those runs were stopped. Short calls of three
  # passes each, started again while violations were left, did not converge
  # in r16 (12, 24, then 36 violations: each call's first pass added 12 that
  # its later passes kept), so the route runs in one call to the end.
  eco_detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt -droute_end_iter $end_iteration -verbose 1
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    utl::warn FLW 972 "eco: the detailed route left $violations violations"
  }
  set ::eco_nets {}

  # Fix the routed cells again, so that a later legalization moves none of
  # them away from its wires. Without this, diodes of the first antenna round
  # on the top of run r13 were moved by a later round and left open.
  eco_freeze
}

# Detailed route that survives wires it cannot read back
# Should detailed_route stop on a wire that it cannot read back (DRT-1010),
# the messages name the nets: their wires are destroyed and the route runs
# again.
proc eco_detailed_route {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set names {}
    foreach {match name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $text] {
      lappend names $name
    }
    set names [lsort -unique $names]
    if {[llength $names] == 0} {
      error $message
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 982 "eco: detailed_route named net $name, which the database does not hold"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: detailed_route stopped on [llength $names] nets that it could not read back (DRT-1010); their wires are destroyed and the route runs again"
  }
  utl::error FLW 983 "eco: detailed_route still stopped after five attempts"
}

# Clock cells that a tree passes through: buffers, delay cells and clock
# gates. The tree builder's dummy loads (clkload*) drive nothing.
proc eco_clock_cell {cell} {
  if {[string match clkload* [get_full_name $cell]]} {
    return ""
  }
  set master [get_property $cell ref_name]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    return buffer
  }
  if {[string match sg13g2_*lgcp_* $master]} {
    return gate
  }
  return ""
}

# Walk the tree of one clock from its port at the slow corner. Each clock
# cell and each flop clock pin is an item, with its input pin, the branch it
# belongs to (the port or the clock gate above it, since only nets of one
# branch carry the same clock), its input and output arrival, the span of the
# flop arrivals below it, the items below it, and a flag when an SRAM or a
# hardened block hangs below it.
proc eco_clock_walk {net branch} {
  set low 1e9
  set high -1e9
  set macro 0
  set items {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set kind [eco_clock_cell $cell]
    if {$kind ne ""} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set below [expr {$kind eq "gate" ? $name : $branch}]
      lassign [eco_clock_walk [get_nets -of_objects $output] $below] child_low child_high child_macro child_items
      dict set ::eco_clock_items $name [dict create input $pin cell $cell kind $kind \
        arrival_in [get_property $pin arrival_max_rise] arrival_out [get_property $output arrival_max_rise] \
        low $child_low high $child_high macro $child_macro below $child_items]
      set low [expr {min($low, $child_low)}]
      set high [expr {max($high, $child_high)}]
      set macro [expr {$macro || $child_macro}]
      lappend items $name {*}$child_items
    } elseif {[string match clkload* $name]} {
      continue
    } elseif {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      set macro 1
    } elseif {[get_property $pin is_register_clock]} {
      set arrival [get_property $pin arrival_max_rise]
      set pin_name [get_full_name $pin]
      dict set ::eco_clock_items $pin_name [dict create input $pin cell $cell kind flop \
        arrival_in $arrival arrival_out $arrival low $arrival high $arrival macro 0 below {}]
      lappend ::eco_clock_flops $arrival
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
      lappend items $pin_name
    }
  }
  dict set ::eco_clock_nets [get_full_name $net] $branch
  return [list $low $high $macro $items]
}

proc eco_clock_location {cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[sta::sta_to_db_inst $cell] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Return the earliest, latest and median flop arrival of a clock at the slow
# corner, and the number of flops
proc eco_clock_spread {clock} {
  set ::eco_clock_items {}
  set ::eco_clock_nets {}
  set ::eco_clock_flops {}
  set port [[ord::get_db_block] findBTerm $clock]
  if {$port eq "NULL"} {
    utl::error FLW 986 "eco: no port $clock"
  }
  eco_clock_walk [get_nets [[$port getNet] getName]] port
  set ::eco_clock_flops [lsort -real $::eco_clock_flops]
  set flops $::eco_clock_flops
  return [list [lindex $flops 0] [lindex $flops end] [lindex $flops [expr {[llength $flops] / 2}]] [llength $flops]]
}

# Rebalance the flops of a clock from their routed, extracted arrivals
# Routing can leave a few flops far from the rest. In the slice of run r13 one
# leaf buffer in the south strip was fed from the north channel by a wire
# that detours round the bank column (0.36 ns of wire, and 0.32 ns in the
# buffer from the slow edge), and one flop hung at the end of three
# repeaters, so that the flops spread 0.617 ns against 0.4; at the top three
# flops on upper branch nets arrived 0.12 ns before the other 3,201.
# The window of the given width that holds the most flops is kept. Each
# highest clock cell or flop whose flops all lie outside it, on one side,
# with no SRAM or block below it, takes its clock from another net of the
# same branch, driven by an sg13g2_buf_8 or sg13g2_buf_16, within reach and
# with fewer than 8 loads, whose arrival brings it nearest the median flop. A
# weaker driver, such as a delay pad, slows with the new load: in the slice's
# trial on run r13 a gated-clock pad (sg13g2_dlygate4sd1_1) so took its flops
# from 2.88 to 3.46 ns. The new arrival is estimated from that net's
# load arrivals, the median delay of cells of the same type in the tree, a
# wire delay of 0.1 ps per um, and the delay below the item. Only moves that
# end inside the window and come at least 0.1 ns nearer the median are made.
proc eco_rebalance_clock {clock window reach} {
  lassign [eco_clock_spread $clock] earliest latest median count
  set line [format "%s flops: %d, arrivals %.3f to %.3f ns, spread %.3f ns, median %.3f ns at the slow corner" \
    $clock $count $earliest $latest [expr {$latest - $earliest}] $median]
  puts "eco: $line"
  set report [open $::env(REPORTS_DIR)/6_1_eco_timing.rpt a]
  puts $report $line
  close $report
  if {$latest - $earliest <= $window} {
    return 0
  }

  # The window that holds the most flops
  set flops $::eco_clock_flops
  set best_count 0
  set last 0
  for {set first 0} {$first < $count} {incr first} {
    while {$last + 1 < $count && [lindex $flops [expr {$last + 1}]] <= [lindex $flops $first] + $window} {
      incr last
    }
    if {$last - $first + 1 > $best_count} {
      set best_count [expr {$last - $first + 1}]
      set floor [lindex $flops $first]
    }
  }
  set ceiling [expr {$floor + $window}]
  puts [format "eco: %s window %.3f to %.3f ns holds %d of %d flops" $clock $floor $ceiling $best_count $count]

  # Typical delay of each cell type in the tree
  set delays {}
  dict for {name info} $::eco_clock_items {
    if {[dict get $info kind] eq "flop"} continue
    dict lappend delays [get_property [dict get $info cell] ref_name] \
      [expr {[dict get $info arrival_out] - [dict get $info arrival_in]}]
  }

  # The highest items whose flops all lie on one side of the window
  set outside {}
  dict for {name info} $::eco_clock_items {
    if {[dict get $info macro] || [dict get $info high] < 0} continue
    if {[dict get $info low] > $ceiling || [dict get $info high] < $floor} {
      lappend outside $name
    }
  }
  set highest {}
  foreach name $outside {
    set inside 0
    foreach other $outside {
      if {$other ne $name && [lsearch -exact [dict get $::eco_clock_items $other below] $name] >= 0} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend highest $name
    }
  }

  set moves 0
  foreach name $highest {
    set info [dict get $::eco_clock_items $name]
    set cell [dict get $info cell]
    set input [dict get $info input]
    set old_net [get_nets -of_objects $input]
    set branch [dict get $::eco_clock_nets [get_full_name $old_net]]
    set late [expr {[dict get $info low] > $ceiling}]
    set now [expr {$late ? [dict get $info high] : [dict get $info low]}]
    set typical 0.0
    if {[dict get $info kind] ne "flop"} {
      set list [lsort -real [dict get $delays [get_property $cell ref_name]]]
      set typical [lindex $list [expr {[llength $list] / 2}]]
    }
    set offset [expr {$now - [dict get $info arrival_out]}]
    lassign [eco_clock_location $cell] x y
    set best ""
    set best_error [expr {abs($now - $median) - 0.1}]
    dict for {net_name net_branch} $::eco_clock_nets {
      if {$net_branch ne $branch || $net_name eq [get_full_name $old_net]} continue
      set net [get_nets $net_name]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq ""} continue
      set driver_cell [get_cells -of_objects $driver]
      if {[get_property $driver_cell ref_name] ni {sg13g2_buf_8 sg13g2_buf_16}} continue
      # Neither the item itself nor a cell below it may feed its input
      if {[get_full_name $driver_cell] eq [get_full_name $cell]} continue
      if {[lsearch -exact [dict get $info below] [get_full_name $driver_cell]] >= 0} continue
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[llength $loads] >= 8} continue
      lassign [eco_clock_location $driver_cell] dx dy
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance > $reach} continue
      set arrival [::tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin arrival_max_rise}]]
      set expected [expr {$arrival + 1e-4 * $distance + $typical + $offset}]
      if {$expected < $floor + 0.02 || $expected > $ceiling - 0.02} continue
      set error [expr {abs($expected - $median)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
        set best_expected $expected
      }
    }
    if {$best eq ""} {
      puts [format "eco: %s with flops at %.3f ns finds no net to move to" $name $now]
      continue
    }
    disconnect_pin $old_net $input
    connect_pin $best $input
    incr moves
    eco_edit [format "%s: clock from %s to %s, flops from %.3f to about %.3f ns" $name \
      [get_full_name $old_net] [get_full_name $best] $now $best_expected] \
      [list [sta::sta_to_db_net $old_net] [sta::sta_to_db_net $best]]

    # Delete the buffers that drive nothing now
    set net $old_net
    while {[llength [get_pins -of_objects $net -filter "direction == input"]] == 0} {
      set source [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$source eq ""} break
      set buffer [get_cells -of_objects $source]
      if {[eco_clock_cell $buffer] ne "buffer"} break
      set upstream [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
      set buffer_name [get_full_name $buffer]
      set db_net [sta::sta_to_db_net $net]
      foreach key [dict keys $::eco_nets] {
        if {[dict get $::eco_nets $key] eq $db_net} {
          dict unset ::eco_nets $key
        }
      }
      delete_instance $buffer
      delete_net $net
      eco_edit "$buffer_name: deleted, it drove nothing" [list [sta::sta_to_db_net $upstream]]
      set net $upstream
    }
  }
  return $moves
}

# Write the flop spread of a clock at the slow corner to the log and the report
proc eco_clock_spread_report {clock} {
  lassign [eco_clock_spread $clock] earliest latest median count
  set line [format "%s flops: %d, arrivals %.3f to %.3f ns, spread %.3f ns, median %.3f ns at the slow corner" \
    $clock $count $earliest $latest [expr {$latest - $earliest}] $median]
  puts "eco: $line"
  set report [open $::env(REPORTS_DIR)/6_1_eco_timing.rpt a]
  puts $report $line
  close $report
}
