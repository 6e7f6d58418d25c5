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

# Buffer the slew and capacitance misses at the slow corner: a bank pin gets
# a buffer beside it, any other miss a buffer beside its driver
proc eco_repair_electrical {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators -corner slow
  set text [utl::teeStringEnd]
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
  global_route -congestion_report_file $::env(REPORTS_DIR)/6_1_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  eco_detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt -droute_end_iter $end_iteration -verbose 1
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
