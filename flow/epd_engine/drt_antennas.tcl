# Antenna repair of the top after its detailed route (POST_DETAIL_ROUTE_TCL)
#
# The flow's own repair after detailed routing is off for the top
# (SKIP_ANTENNA_REPAIR_POST_DRT in config.mk). It inserts diodes and then
# routes again only the nets that it touched, keeping every other wire. On
# RTL 9d6be81 (run r18) that route went from 491 to 61 violations in three
# passes and then stayed in its "3rd guides tiles iteration" for 28 minutes
# with no progress, twice; the routed ECO's antenna rounds met the same pass
# in r15, r16 and r18. The nets that break the rule at the top are long
# strip nets (u_rect_unit's column decode, the mask and scan trees, 500 to
# 2,300 um), and a pass that builds its workers over the guides of such a
# net was the one that did not end.
#
# Here each round puts a diode beside every gate of each net that breaks the
# rule or comes within half of it, the guides are brought up to date for the
# new pins, every routed wire is destroyed and the whole top is routed again
# from its guides, as its first detailed route was. Each new route moves the
# long pieces of other nets, so a diode beside only the gates that break the
# rule does not converge (run r19):
#
# - the flow's repair_antennas in place of the diodes (a trial on r18's
#   route): 16, then 7, then 10 nets over the rule, six of the seven and
#   all ten nets that had passed the round before;
# - a diode beside every gate of each net over the rule: 16, then 8 nets,
#   none of the eight among the 16. Six of the eight had stood at 0.64 to
#   1.5 times the limit on the trial's route, hence the margin.
#
# A round takes about 13.5 minutes on 7 threads.

source [file join [file dirname [info script]] diodes.tcl]

# Return the count of nets that break the antenna rule and the nets that
# break it or whose cumulative-area ratio at some gate reaches FRACTION of
# the rule's limit, from the report of check_antennas -verbose. It lists
# every pin of every net layer by layer: a line "Cumulative area ratio: R"
# followed by "Required ratio: L (Cumulative area)", L being 0 where the
# layer has no such rule, and "(VIOLATED)" after each limit that is broken.
# A name's brackets are escaped there. The nets seen breaking a limit must be
# as many as check_antennas counts, or the report was not read as written.
proc epd_antenna_nets {report_file fraction} {
  set count [check_antennas -verbose -report_file $report_file]
  set block [ord::get_db_block]
  set nets {}
  set broken {}
  set names 0
  set ratio ""
  set report [open $report_file r]
  while {[gets $report line] >= 0} {
    if {[regexp {^Net: (\S+)$} $line -> name]} {
      incr names
      continue
    }
    if {[string match "*(VIOLATED)*" $line]} {
      dict set broken $name 1
      dict set nets $name 1
    }
    if {[regexp {^\s+Cumulative area ratio:\s+([0-9.]+)$} $line -> ratio]} continue
    if {[regexp {^\s+Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> limit]} {
      if {$ratio eq ""} {
        utl::error FLW 986 "drt_antennas: a required ratio without its ratio in $report_file, net $name"
      }
      if {$limit > 0 && $ratio >= $fraction * $limit} {
        dict set nets $name 1
      }
      set ratio ""
    }
  }
  close $report
  if {$names == 0} {
    utl::error FLW 985 "drt_antennas: no net in the antenna report $report_file"
  }
  if {[dict size $broken] != $count} {
    utl::error FLW 987 "drt_antennas: check_antennas counted $count nets over the rule, its report marks [dict size $broken]"
  }
  set result {}
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 984 "drt_antennas: the antenna report names net $name, which the database does not hold"
    }
    lappend result $net
  }
  puts "drt_antennas: $count nets break the antenna rule, [llength $result] nets reach [expr {round($fraction * 100)}]% of it"
  return [list $count $result]
}

# Put a diode beside every gate of a net that has none of the net's diodes
# within 5 um. A gate of a cell goes at the cell's lower right corner, as in
# antennas.tcl; a macro's input at its pin. Slice inputs got theirs at
# global route (antennas.tcl), and diodes are no gates.
proc epd_diodes_at_gates {net} {
  set block [ord::get_db_block]
  set reach [expr {5 * [$block getDbUnitsPerMicron]}]
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend diodes [[$iterm getInst] getLocation]
    }
  }
  set placed 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] in {sg13g2_antennanp epd_slice}} continue
    if {[$master isBlock]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set box [$inst getBBox]
      set x [$box xMax]
      set y [$box yMin]
    }
    set near 0
    foreach location $diodes {
      lassign $location dx dy
      if {abs($dx - $x) <= $reach && abs($dy - $y) <= $reach} { set near 1 }
    }
    if {$near} continue
    epd_diode $net $x $y antenna_route_
    lappend diodes [list $x $y]
    incr placed
  }
  return $placed
}

set block [ord::get_db_block]
set ::epd_diode_count 0
for {set round 1} {$round <= 4} {incr round} {
  lassign [epd_antenna_nets $::env(REPORTS_DIR)/5_2_route_antennas.rpt 0.5] count nets
  puts "drt_antennas: round $round, $count nets break the antenna rule"
  if {$count == 0} break

  global_route -start_incremental
  set placed 0
  foreach net $nets {
    incr placed [epd_diodes_at_gates $net]
  }
  puts "drt_antennas: round $round, $placed diodes beside the gates of [llength $nets] nets"
  global_connect
  detailed_placement
  check_placement -verbose
  global_route -end_incremental

  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "drt_antennas: round $round, $destroyed routed nets destroyed, the top is routed again"
  detailed_route {*}$::all_args
  set violations [detailed_route_num_drvs]
  puts "drt_antennas: round $round, the detailed route left $violations violations"
}
file delete $::env(REPORTS_DIR)/5_2_route_antennas.rpt
