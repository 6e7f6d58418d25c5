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

# A level's own clock alignment comes first, where the level's ECO script
# defines one (eco_level_clock and eco_level_clock_report): at the top, the
# trunk's two arms (flow/epd_engine/trunk_eco.tcl).
if {[llength [info procs ::eco_level_clock]] > 0 && [eco_level_clock]} {
  eco_reroute $end_iteration
  orfs_write_db $::env(RESULTS_DIR)/6_1_eco.odb
  eco_extract_apart level_clock 6_1_eco.odb
  eco_report "After the level's clock alignment"
  eco_level_clock_report
  set latest level_clock
  # The level's correction on the routed and extracted alignment, in up to
  # two rounds (eco_level_clock_correct)
  for {set round 1} {$round <= 2 && [eco_level_clock_correct]} {incr round} {
    eco_reroute $end_iteration
    orfs_write_db $::env(RESULTS_DIR)/6_1_eco.odb
    eco_extract_apart level_clock$round 6_1_eco.odb
    eco_report "After the level's clock correction $round"
    eco_level_clock_report
    set latest level_clock$round
  }
}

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
# From the second round on, the diodes of a net that the first round did not
# mend get room beside their gates: the logic cells within 10 um of each
# diode, those on no clock net, are freed for the legalizer, and every net of
# a cell that it moves is routed again. On the top of run r14 the rows beside
# two delay cells at the west edge (on host_data[5] and host_data[11]) were
# full, six rounds put their diodes 50 to 70 um away, and their Metal2 stayed
# at a ratio of 207 against 200.
proc eco_make_room {targets reach_um} {
  set block [ord::get_db_block]
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  set before {}
  foreach target $targets {
    lassign $target x y
    foreach other [$block getInsts] {
      if {[$other getPlacementStatus] ne "FIRM" || [[$other getMaster] isBlock]} continue
      lassign [$other getLocation] ox oy
      if {abs($ox - $x) > $reach || abs($oy - $y) > $reach} continue
      set clocked 0
      foreach iterm [$other getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clocked 1 }
      }
      if {$clocked} continue
      dict set before [$other getName] [$other getLocation]
      $other setPlacementStatus PLACED
    }
  }
  detailed_placement
  set moved 0
  dict for {name location} $before {
    set other [$block findInst $name]
    if {[$other getLocation] ne $location} {
      eco_edit "$name: moved by the legalizer to make room for a diode" [eco_inst_nets $other]
      incr moved
    }
  }
  eco_freeze
  puts "eco: [dict size $before] cells freed beside [llength $targets] diodes, $moved moved"
  return $moved
}

# Return the signal and clock nets of an instance
proc eco_inst_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc eco_antenna_rounds {end_iteration} {
  for {set round 1} {$round <= 6} {incr round} {
    set faults [check_antennas]
    puts "eco: antenna round $round, $faults nets with antenna faults"
    if {$faults == 0} {
      break
    }
    set before {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict set before [$inst getName] 1
    }
    # repair_antennas stops the session on a dont_touch net (ODB-0373, on a
    # clock trunk net of the top in run r15), so every dont_touch net is freed
    # for the repair and held again after it
    set held {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isDoNotTouch]} {
        lappend held $net
        $net setDoNotTouch 0
      }
    }
    repair_antennas -iterations 1 -ratio_margin 10
    foreach net $held {
      $net setDoNotTouch 1
    }
    set targets {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $before [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          eco_edit "[[$iterm getNet] getName]: diode [$inst getName] added" [list [$iterm getNet]]
        }
      }
      lappend targets [$inst getLocation]
    }
    if {$round > 1 && [llength $targets] > 0} {
      eco_make_room $targets 10
    }
    eco_reroute $end_iteration
  }
}
eco_antenna_rounds $end_iteration

# The delay cells, the diodes and their routes can take setup under zero
# again, or leave a hold miss: in the slice's trial of this ECO on run r13
# they ended at -0.001 ns of setup and -0.012 ns of hold at the slow corner.
# Time the block on a new extraction and, while setup or hold is under
# 0.02 ns at either corner, resize or delay again and repair the antennas
# that this leaves, in up to three rounds. In the slice of run r20 the first
# round's bank clock trim took 70 hold paths into the banks under 0.05 ns,
# and the second round's repair of them ended at +0.010 ns, which flat
# timing reads a few picoseconds lower. The level's clock is
# measured again in the first round and corrected where the repairs moved
# it: on the top of run r15 a diode on a trunk arm's wire took the arms from
# 0.052 to 0.121 ns apart after the alignment. A correction reroutes its two
# nets ahead of the repairs, and the next round times its result.
for {set round 1} {$round <= 3} {incr round} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_eco.odb
  eco_extract_apart final$round 6_1_eco.odb
  eco_report "Before closing round $round"
  set latest final$round
  set corrected 0
  if {$round == 1 && [llength [info procs ::eco_level_clock_correct]] > 0} {
    eco_level_clock_report
    set corrected [eco_level_clock_correct]
    if {$corrected} {
      eco_reroute $end_iteration
    }
  }
  set setup [worst_slack -max -corner slow]
  set hold [expr {min([worst_slack -min -corner fast], [worst_slack -min -corner slow])}]
  if {!$corrected && $setup >= 0.02 && $hold >= 0.02} break
  if {$setup < 0.02} {
    eco_repair_setup 0.1 $latest
    eco_reroute $end_iteration
  }
  if {$hold < 0.02} {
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
if {[llength [info procs ::eco_level_clock_report]] > 0} {
  eco_level_clock_report
}
file delete {*}[glob -nocomplain $::env(RESULTS_DIR)/eco_*.spef] $::env(RESULTS_DIR)/6_1_eco.odb
