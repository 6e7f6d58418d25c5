# Routed block ECO

# Repairs hold, slew and capacitance against the block's extracted
# parasitics, and the antenna faults that routing left, by inserting cells on
# the routed database and routing only the nets that changed. Every other
# wire is kept. The extraction runs in a session of its own before the edits
# (eco_extract.tcl) and after the database is written, because OpenRCX
# re-encodes every wire and drops the router's patch shapes (44,186 in the
# slice of run r10, which sign-off then counted as 7,483 Metal2 minimum-area
# faults).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] timing_eco.tcl]
file delete $::env(REPORTS_DIR)/6_1_eco_timing.rpt
set end_iteration [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}]

# Time the routed block as sign-off extracts it
eco_extract_apart before 6_1_fill.odb
eco_report "Routed, extracted"
set latest before

# Rebalance the clock from its routed arrivals: a late branch takes its
# clock from a nearby net of the same branch (eco_rebalance_clock), in up to
# three rounds, each timed on a new extraction, since the move's estimate
# misses the new wire. The window of 0.36 ns leaves the sign-off extraction
# some room below the specification's 0.4 ns. Fill cells come out first, so that new cells find
# sites, and every routed cell stays where it is.
remove_fillers
eco_freeze
set clock_window [expr {[info exists ::env(EPD_ECO_CLOCK_WINDOW)] ? $::env(EPD_ECO_CLOCK_WINDOW) : 0.36}]
for {set round 1} {$round <= 3} {incr round} {
  if {[eco_rebalance_clock clk $clock_window 450.0] == 0} break
  eco_reroute $end_iteration
  orfs_write_db $::env(RESULTS_DIR)/6_1_eco.odb
  eco_extract_apart clock$round 6_1_eco.odb
  eco_report "After clock round $round"
  set latest clock$round
}

# Buffer the slew and capacitance misses at the slow corner, checked with 3%
# more wire capacitance than extracted
eco_freeze
eco_repair_electrical $latest 0.03
if {[dict size $::eco_nets] > 0} {
  eco_reroute $end_iteration
  orfs_write_db $::env(RESULTS_DIR)/6_1_eco.odb
  eco_extract_apart electrical 6_1_eco.odb
  eco_report "After the electrical repair"
  set latest electrical
}

# Repair setup misses at the slow corner on the latest extraction, in up to
# three rounds. The margin covers what the new routes add: on the top of run
# r13 a repair to +0.054 ns ended at -0.031 ns once routed and extracted.
for {set round 1} {$round <= 3 && [worst_slack -max -corner slow] < 0} {incr round} {
  eco_repair_setup 0.1 $latest
  eco_reroute $end_iteration
  orfs_write_db $::env(RESULTS_DIR)/6_1_eco.odb
  eco_extract_apart setup$round 6_1_eco.odb
  eco_report "After setup round $round"
  set latest setup$round
}

# Delay the data into hold misses at either corner. This comes after the
# electrical repair, whose buffers speed paths up: in the first trial on run
# r10 a buffer against 332 fF left an SRAM data pin at -0.313 ns of hold at the
# slow corner.
eco_freeze
eco_repair_hold 0.05
if {[dict size $::eco_nets] > 0} {
  eco_reroute $end_iteration
  orfs_write_db $::env(RESULTS_DIR)/6_1_eco.odb
  eco_extract_apart hold 6_1_eco.odb
  eco_report "After the hold repair"
  set latest hold
}

# Repair the antenna faults left, in up to six rounds of diodes, each
# routing only the nets that got one. The detailed route may rip up a
# neighbour to clear a spacing fault, so a round can leave a new fault on
# another net (the top of run r13 went 8, 1, 1, 1 over three rounds).
#
# From the second round on, a gate that an input port drives over a long
# wire and that still breaks the rule moves beside its port. Diodes cannot
# stand beside the gate when the cells around it fill the rows: on the top of run r14 the delay cells on host_data[5] and
# host_data[11], 114 um from their ports at the west edge, got diodes 50 to
# 70 um away in six rounds, and their Metal2 stayed at 207 against 200.
proc eco_move_port_gates {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set net ""
  set pin ""
  set victims {}
  foreach line $lines {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      dict set victims $pin $net
    }
  }
  set moved 0
  dict for {pin net_name} $victims {
    set db_net [$block findNet $net_name]
    if {$db_net eq "NULL" || [llength [$db_net getBTerms]] != 1} continue
    set driven 0
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} { set driven 1 }
    }
    if {$driven} continue
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} continue
    set box [[lindex [$db_net getBTerms] 0] getBBox]
    set margin [expr {4 * $dbu}]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
    lassign [$inst getLocation] ix iy
    set distance [expr {(abs($ix - $x) + abs($iy - $y)) / double($dbu)}]
    if {$distance < 20} continue
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        lappend nets [$iterm getNet]
      }
    }
    eco_edit [format "%s: moved %.0f um to beside its port %s, antenna" [$inst getName] $distance $net_name] $nets
    incr moved
  }
  return $moved
}

proc eco_antenna_rounds {end_iteration} {
  for {set round 1} {$round <= 6} {incr round} {
    set report $::env(REPORTS_DIR)/6_1_eco_antenna_round.log
    set faults [check_antennas -report_file $report]
    puts "eco: antenna round $round, $faults nets with antenna faults"
    if {$faults == 0} {
      break
    }
    if {$round > 1 && [eco_move_port_gates $report] > 0} {
      eco_reroute $end_iteration
      continue
    }
    set before {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict set before [$inst getName] 1
    }
    repair_antennas -iterations 1 -ratio_margin 10
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $before [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          eco_edit "[[$iterm getNet] getName]: diode [$inst getName] added" [list [$iterm getNet]]
        }
      }
    }
    eco_reroute $end_iteration
  }
}
eco_antenna_rounds $end_iteration

# The delay cells, the diodes and their routes can take setup under zero
# again, or leave a hold miss: in the slice's trial of this ECO on run r13
# they ended at -0.001 ns of setup and -0.012 ns of hold at the slow corner.
# Time the block on a new extraction and, while setup is under 0.02 ns or
# hold under 0 at either corner, resize or delay again and repair the
# antennas that this leaves, in up to two rounds.
for {set round 1} {$round <= 2} {incr round} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_eco.odb
  eco_extract_apart final$round 6_1_eco.odb
  eco_report "Before closing round $round"
  set latest final$round
  set setup [worst_slack -max -corner slow]
  set hold [expr {min([worst_slack -min -corner fast], [worst_slack -min -corner slow])}]
  if {$setup >= 0.02 && $hold >= 0} break
  if {$setup < 0.02} {
    eco_repair_setup 0.1 $latest
    eco_reroute $end_iteration
  }
  if {$hold < 0} {
    eco_freeze
    eco_repair_hold 0.05
    if {[dict size $::eco_nets] > 0} {
      eco_reroute $end_iteration
    }
  }
  eco_antenna_rounds $end_iteration
}

# Fill, then stop on anything left
filler_placement $::env(FILL_CELLS)
global_connect
set faults [check_antennas -report_file $::env(REPORTS_DIR)/6_1_eco_antennas.log]
if {$faults > 0} {
  utl::warn FLW 970 "eco: $faults nets still break the antenna rule, which sign-off's antenna check reports"
}
if {![design_is_routed]} {
  utl::error FLW 971 "eco: the design has unrouted nets"
}

# Write the edit list and the database, then time the block as it extracts
set report [open $::env(REPORTS_DIR)/6_1_eco_edits.rpt w]
puts $report "[llength $::eco_edits] edits"
puts $report [join $::eco_edits "\n"]
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
eco_extract after
eco_report "After the ECO"
eco_clock_spread_report clk
file delete {*}[glob -nocomplain $::env(RESULTS_DIR)/eco_*.spef] $::env(RESULTS_DIR)/6_1_eco.odb
