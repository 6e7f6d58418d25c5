# Routed block ECO: timing and electrical repair against extracted
# parasitics, then the antenna faults that the routing rounds left

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] timing_eco.tcl]
file delete $::env(REPORTS_DIR)/6_1_eco_timing.rpt

# Timing and electrical repair against the extracted routes, then the whole
# block routed again (the extraction spoils the kept wires, see the end), only
# with EPD_ECO_TIMING=1. Both levels leave it off:
# the whole route again ended worse than the flow's own route (run r10,
# slice -0.876 ns against +0.039 ns, 15 slew and 8 capacitance misses
# against 4 and 7; top -0.016 ns against +0.273 ns), so the levels keep the
# flow's routes and their extracted figures are only reported here.
# Fill cells come out first either way, so that repairs and diodes find sites.
remove_fillers
if {[info exists ::env(EPD_ECO_TIMING)] && $::env(EPD_ECO_TIMING)} {
  set end_iteration [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
  eco_repair_timing
  eco_detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt -droute_end_iter $end_iteration -verbose 1
}

# Repair the antenna faults left, before the fill goes back, in up to three
# rounds: after the top's first round two nets still broke the rule.
# repair_antennas places the diodes itself, as in the flow's own round. A
# detailed_placement here moved routed cells, and the next route stopped on
# their open pins (DRT-0206). A route in a new session stops on the wires to
# off-grid SRAM pins and ports (DRT-1010), so those nets are routed again.
set antenna_rounds [expr {[info exists ::env(EPD_ECO_ANTENNA)] && !$::env(EPD_ECO_ANTENNA) ? 0 : 3}]
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set faults [check_antennas]
  puts "eco: antenna round $round, $faults nets with antenna faults"
  if {$faults == 0} {
    break
  }
  repair_antennas -iterations 3 -ratio_margin 10
  check_placement
  if {$round == 1} {
    eco_unroute_pin_nets
  }
  eco_detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_antenna_drc.rpt -droute_end_iter 10 -verbose 1
}

# Fill, then stop on anything left
filler_placement $::env(FILL_CELLS)
global_connect
set faults [check_antennas -report_file $::env(REPORTS_DIR)/6_1_eco_antennas.log]
if {$faults > 0 && $antenna_rounds > 0} {
  utl::error FLW 970 "eco: $faults nets still break the antenna rule"
} elseif {$faults > 0} {
  utl::warn FLW 972 "eco: $faults nets break the antenna rule; with the repair off, sign-off's antenna check reports them"
}
if {![design_is_routed]} {
  utl::error FLW 971 "eco: the design has unrouted nets"
}

# Write the database, then report timing as the layout extracts. The
# extraction re-encodes every wire and drops the router's patch shapes
# (44,186 in the slice of run r10, which sign-off then counted as 7,483
# Metal2 minimum-area faults), so it must never run before a database is
# written or routed again.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
eco_extract after
eco_report "After the ECO"
file delete {*}[glob -nocomplain $::env(RESULTS_DIR)/eco_*.spef]
