# Antenna repair of the top after its detailed route (POST_DETAIL_ROUTE_TCL)
#
# The flow's own repair after detailed routing is off for the top
# (SKIP_ANTENNA_REPAIR_POST_DRT in config.mk). On RTL 9d6be81 (run r18) its
# six diodes left 491 violations for the route after them, which went to 61
# in three passes and then stayed in its "3rd guides tiles iteration" for 28
# minutes with no progress, twice. The routed ECO's second antenna round,
# which frees the cells beside its diodes, met the same pass in r15, r16 and
# r18. Why the pass does not end was not found.
#
# Here each round fixes every placed cell, puts a diode beside every gate of
# each net that breaks the rule, legalizes the diodes alone, and routes only
# those nets again, keeping every other wire. A diode goes beside every gate
# of the net, not only the one that the check names, since the new route of
# the net may bring its long lower-layer piece to another gate.
#
# Other ways were tried in run r19 and left out: a route of the whole top
# from its guides after each round (12.5 minutes a round) did end with no
# violations, but moved the long pieces of other nets, so that as many nets
# broke the rule after each round as before it (16, then 7, then 10 with the
# flow's repair_antennas; 16, 8, 7 with a diode at every gate; 16, then 10
# with diodes also on the 200 nets within half of the limit). With every
# other wire kept, one round on the second of those routes took its 10 nets
# to none in four minutes.
#
# One round only: on the top's route at 8 threads (r19) the first round took
# its 16 nets to 4, and the second round's route on those 4 stayed in the
# worker start-up of its "3rd guides tiles iteration" (a stack trace showed
# FlexGCWorker building the polygon corners of a net's pins, on one thread,
# 5.9 GB) from 17:50 until it was stopped at 18:08. The nets left go to the
# routed ECO's antenna rounds (flow/common/routed_eco.tcl).

source [file join [file dirname [info script]] diodes.tcl]

# Return the nets that break the antenna rule. check_antennas writes only
# those nets to its report, each on a line "Net: NAME" with the brackets of
# the name escaped, and they must be as many as it counts.
proc epd_antenna_nets {report_file} {
  set count [check_antennas -report_file $report_file]
  set block [ord::get_db_block]
  set nets {}
  set report [open $report_file r]
  while {[gets $report line] >= 0} {
    if {![regexp {^Net: (\S+)$} $line -> name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 984 "drt_antennas: the antenna report names net $name, which the database does not hold"
    }
    lappend nets $net
  }
  close $report
  if {[llength $nets] != $count} {
    utl::error FLW 985 "drt_antennas: check_antennas counted $count nets, its report names [llength $nets]"
  }
  return $nets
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
set fixed {}
for {set round 1} {$round <= 1} {incr round} {
  set nets [epd_antenna_nets $::env(REPORTS_DIR)/5_2_route_antennas.rpt]
  puts "drt_antennas: round $round, [llength $nets] nets break the antenna rule"
  if {[llength $nets] == 0} break

  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend fixed $inst
    }
  }
  global_route -start_incremental
  set placed 0
  foreach net $nets {
    incr placed [epd_diodes_at_gates $net]
  }
  global_connect
  detailed_placement
  check_placement -verbose
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "drt_antennas: round $round, $placed diodes beside the gates of [llength $nets] nets, which are routed again"
  detailed_route {*}$::all_args
  puts "drt_antennas: round $round, the detailed route left [detailed_route_num_drvs] violations"
}
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
puts "drt_antennas: [check_antennas] nets break the antenna rule after the last round"
file delete $::env(REPORTS_DIR)/5_2_route_antennas.rpt
