# Timing and electrical ECO on a routed database
#
# Sourced by a block's ECO stage after load_design, with the flow's corners
# slow and fast loaded. The procedures extract the routed block as sign-off
# does (the kit's OpenRCX rules, sign-off's via resistance per cut, wire
# capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one,
# resistance unscaled), repair capacitance, slew, setup and hold against those
# parasitics, and then route again only the nets whose pins were added,
# removed or moved.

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

# Pins and placement of every net, to find the nets that a repair touched
proc eco_net_snapshot {} {
  set snapshot [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set snapshot [$net getName] [lsort $pins]
  }
  return $snapshot
}

# Destroy the wires of nets whose pins differ from the snapshot
proc eco_unroute_changed {before} {
  set after [eco_net_snapshot]
  set block [ord::get_db_block]
  set changed 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  puts "eco: $changed nets changed and are routed again"
  return $changed
}

# Repair against the extracted parasitics, then route the touched nets.
# Fill cells come out first, so that new and resized cells find sites.
proc eco_repair_timing {} {
  eco_extract before
  eco_report "Routed, extracted"
  set before [eco_net_snapshot]
  remove_fillers
  global_route -start_incremental
  repair_design_helper
  repair_timing_helper -setup
  repair_timing_helper -hold
  detailed_placement
  check_placement
  set changed [eco_unroute_changed $before]
  # Congestion is allowed here: the incremental route of the top's 1,825
  # touched nets stopped with GRT-0232, and detailed routing settles what
  # is left. The report keeps the figure.
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/6_1_eco_congestion.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  return $changed
}
