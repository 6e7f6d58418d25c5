# Timing and electrical ECO on a routed database
#
# Sourced by a block's ECO stage after load_design, with the flow's corners
# slow and fast loaded. The procedures extract the routed block as sign-off
# does (the kit's OpenRCX rules, sign-off's via resistance per cut, wire
# capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one,
# resistance unscaled), repair capacitance, slew, setup and hold against those
# parasitics, and route the block again.

# Via resistance per cut in ohms, as the sign-off extraction sets it
set ::eco_via_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set ::eco_cap_scale {slow 1.12 fast 0.88}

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

# Repair against the extracted parasitics, then route the whole block again.
# The caller takes the fill cells out first, so that new and resized cells
# find sites.
#
# A detailed route in a new session of a routed database did not route
# incrementally here: with the repaired nets' wires destroyed and the rest
# kept, its first pass counted 290,000 to 430,000 violations at both levels,
# against 26,000 for the flow's own first pass from no wires, and stopped on
# wires to off-grid SRAM pins and ports whose access points it computed anew
# (DRT-1010). So every signal wire is destroyed, the block is routed globally
# with the flow's layer settings, and detailed routing starts from the guides
# as in the flow. Only the repair's cells differ from the flow's route.
proc eco_repair_timing {} {
  eco_extract before
  eco_report "Routed, extracted"
  repair_design_helper
  repair_timing_helper -setup
  repair_timing_helper -hold
  detailed_placement
  check_placement
  eco_unroute_all
  eco_global_route
  # Diodes from the global routes, as in the flow, so that the detailed
  # route leaves fewer antenna faults: after the top's first ECO route, 67
  # nets broke the rule.
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement
}

# Destroy every signal and clock wire
proc eco_unroute_all {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "eco: the wires of $count nets were destroyed"
}

# Global route with the flow's layers and adjustments: the level's
# FASTROUTE_TCL, then the adjustments of its PRE_GLOBAL_ROUTE_TCL, whose other
# steps (antenna cells at the inputs) have already been done
proc eco_global_route {} {
  source $::env(FASTROUTE_TCL)
  if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
    set stream [open $::env(PRE_GLOBAL_ROUTE_TCL)]
    foreach line [split [read $stream] "\n"] {
      if {[string match "set_global_routing_layer_adjustment *" $line]} {
        puts "eco: $line"
        eval $line
      }
    }
    close $stream
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/6_1_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
}

# Destroy the wires of nets on macro pins and ports
# A detailed route in a new session computes pin access again, and stopped
# while reading back untouched wires that end on off-grid pins, the SRAMs'
# and the block ports (DRT-1010, a diagonal step from the old wire end to the
# new access point, at both levels). Such nets are routed again.
proc eco_unroute_pin_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit [expr {[llength [$net getBTerms]] > 0}]
    if {!$hit} {
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "eco: $count nets on macro pins or ports are routed again"
  return $count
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
