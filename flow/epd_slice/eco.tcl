# Routed slice ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

# Repair the antenna faults that the routing rounds left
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
  # Stop after ten passes. The first ECO ran 45 passes on two stubborn
  # faults, each pass slower than the one before.
  detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt -droute_end_iter 10 -verbose 1
}

# Stop on anything left
set faults [check_antennas -report_file $::env(REPORTS_DIR)/6_1_eco_antennas.log]
if {$faults > 0} {
  utl::error FLW 970 "eco: $faults nets still break the antenna rule"
}
if {![design_is_routed]} {
  utl::error FLW 971 "eco: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
