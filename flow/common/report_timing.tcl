# Placed timing at one corner

foreach lib $::env(EPD_LIBS) {
  read_liberty $lib
}
read_db $::env(EPD_ODB)
read_sdc $::env(EPD_SDC)
# The flow's layer RC, fitted to the sign-off extraction, at this corner
if {![info exists ::env(EPD_RC_CORNER)]} {
  set ::env(EPD_RC_CORNER) [expr {[info exists ::env(EPD_CORNER)] ? $::env(EPD_CORNER) : "slow"}]
}
source [file join [file dirname [info script]] layer_rc.tcl]
estimate_parasitics -placement

set report [open $::env(EPD_REPORT) w]
puts $report "Placed timing of $::env(EPD_ODB)"
puts $report "Liberty: $::env(EPD_LIBS)"
puts $report "SDC: $::env(EPD_SDC), ideal clocks, parasitics estimated from placement"

# Summarize setup and hold
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set violators [sta::endpoint_violation_count max]
puts $report [format "setup WNS %.3f ns, TNS %.3f ns, %d failing endpoints" $setup_wns $setup_tns $violators]
puts $report [format "hold WNS %.3f ns" $hold_wns]
puts [format "timing: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $setup_wns $setup_tns $hold_wns]

# List the worst paths by start, end and depth
puts $report "\nWorst setup paths (slack, cells, start, end)"
# Take each path's figures at once, since the next search frees these paths
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  puts $report [format "%8.3f %4d  %s -> %s" [get_property $path slack] [expr {[dict size $cells] - 1}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

# Append the full worst paths
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $::env(EPD_REPORT)
report_checks -path_delay min -group_path_count 3 -digits 3 >> $::env(EPD_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(EPD_REPORT)
