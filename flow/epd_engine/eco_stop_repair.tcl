# Stop command ECO: checks and repairs of what the ECO touched
source $::env(SCRIPTS_DIR)/load.tcl
# The routed database: the route's, or the one that a later repair stage wrote
set start [expr {[info exists ::env(EPD_ECO_FINAL_DB)] ? $::env(EPD_ECO_FINAL_DB) : "eco_2_route.odb"}]
load_design $start eco_0_start.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. common timing_eco.tcl]
file delete $::env(REPORTS_DIR)/6_1_eco_timing.rpt
set block [ord::get_db_block]

proc eco_fail {message} {
  utl::error FLW 982 "eco_stop: $message"
}

# Supply connections, which the DEF that the route came back in does not keep
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# Fill the sites that the removed gates left empty. A gap of one or two
# sites between cells breaks the well and implant spacing (NW.b, pSD.b).
set before [llength [$block getInsts]]
filler_placement -prefix FILLER_ECO_GAP_ $::env(FILL_CELLS)
global_connect
puts "eco_stop: [expr {[llength [$block getInsts]] - $before}] fill cells put in the sites left empty"

# Read the rerouted nets
set rerouted {}
set stream [open $::env(RESULTS_DIR)/eco_rerouted_nets.txt]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend rerouted $line
}
close $stream

# Antennas on the rerouted nets
set faults [check_antennas -report_file $::env(REPORTS_DIR)/eco_3_antennas.log]
puts "eco_stop: $faults nets break the antenna rule"

# Time the routed block as sign-off extracts it
eco_extract_apart eco_final $start
eco_report "After the stop ECO"
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/eco_3_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/eco_3_hold.rpt

if {![design_is_routed]} {
  eco_fail "the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v
write_def $::env(RESULTS_DIR)/6_final.def
file delete {*}[glob -nocomplain $::env(RESULTS_DIR)/eco_eco_final_*.spef]
