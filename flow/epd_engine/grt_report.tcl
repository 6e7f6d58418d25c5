# Global-route report of the top

set report_file $::env(REPORTS_DIR)/5_grt_report.rpt
set report [open $report_file w]
puts $report "Global route of epd_engine, parasitics from the global routes"
close $report

# Write the worst setup and hold slack of each clock at each corner
foreach scene {slow fast} {
  foreach delay {max min} {
    report_checks -path_delay $delay -scenes $scene -format end -group_path_count 1 >> $report_file
  }
}
report_worst_slack -max -digits 3 >> $report_file
report_worst_slack -min -digits 3 >> $report_file
report_tns -digits 3 >> $report_file

# List the electrical misses
report_check_types -max_capacitance -max_slew -max_fanout -violators >> $report_file

# Measure every slice row mask net: length of its global route and load at
# each corner against the 0.3 pF limit of sg13g2_sdfrbp_1
set report [open $report_file a]
puts $report "\nslice_row_mask nets"
puts $report [format "%-22s %-16s %9s %9s %9s" net driver "slow pF" "fast pF" limit]
set over 0
set worst {0 ""}
set nets [get_nets -hierarchical slice_row_mask*]
if {[llength $nets] == 0} { utl::error FLW 981 "found no slice_row_mask net" }
foreach net $nets {
  set driver ""
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    set driver [get_property [get_cells -of_objects $pin] ref_name]
  }
  set limit [expr {$driver eq "sg13g2_sdfrbp_2" ? 0.6 : 0.3}]
  set loads {}
  foreach scene {slow fast} {
    lappend loads [expr {[sta::Net_capacitance $net [sta::find_scene $scene] max] * 1e12}]
  }
  if {[lindex $loads 0] > $limit} { incr over }
  if {[lindex $loads 0] > [lindex $worst 0]} { set worst [list [lindex $loads 0] [get_full_name $net]] }
  puts $report [format "%-22s %-16s %9.4f %9.4f %9.1f" [get_full_name $net] $driver {*}$loads $limit]
}
puts $report [format "slice_row_mask: %d nets over their driver's limit at the slow corner, largest %.4f pF on %s" \
  $over {*}$worst]
close $report
puts [format "grt_report: %d slice_row_mask nets over their driver's limit, largest %.4f pF on %s" $over {*}$worst]
report_wire_length -net [lmap net $nets {get_full_name $net}] -global_route -file $::env(REPORTS_DIR)/5_row_mask_length.rpt
puts "grt_report: wrote $report_file"
