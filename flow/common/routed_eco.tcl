# Routed block ECO: timing and electrical repair against extracted
# parasitics, then the antenna faults that the routing rounds left

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] timing_eco.tcl]
file delete $::env(REPORTS_DIR)/6_1_eco_timing.rpt

# Repair against the extracted routes and route the touched nets again.
# Stop after ten passes: a routed block's own DRC faults ground on for over
# 45 passes in an earlier ECO, each slower than the one before.
set changed [eco_repair_timing]
if {$changed > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt -droute_end_iter 10 -verbose 1
}

# Repair the antenna faults left
# A diode needs a free site beside its gate, so the fill cells come out for
# the repair and go back before the touched nets are routed again.
set faults [check_antennas]
puts "eco: $faults nets with antenna faults"
if {$faults > 0} {
  remove_fillers
  repair_antennas -iterations 3 -ratio_margin 10
  detailed_placement
  check_placement
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_antenna_drc.rpt -droute_end_iter 10 -verbose 1
}

# Stop on anything left
set faults [check_antennas -report_file $::env(REPORTS_DIR)/6_1_eco_antennas.log]
if {$faults > 0} {
  utl::error FLW 970 "eco: $faults nets still break the antenna rule"
}
if {![design_is_routed]} {
  utl::error FLW 971 "eco: the design has unrouted nets"
}

# Timing as the repaired layout extracts
eco_extract after
eco_report "After the ECO"
file delete {*}[glob -nocomplain $::env(RESULTS_DIR)/eco_*.spef]
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
