# Timing repair and antennas at global route

# Report slack from global-route parasitics
proc slice_grt_slack {title} {
  set report [open $::env(REPORTS_DIR)/5_1_grt_timing.rpt a]
  puts $report $title
  foreach corner {slow fast} {
    puts $report [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $report
}

# Legalize the repair's cells and route the whole block again. An incremental
# route after repair_design ended with 93 gcells one track over at the west
# edge (GRT-0116), where it runs no overflow iterations; a whole global route
# takes 16 s here and clears them.
proc slice_route_again {tag} {
  detailed_placement -max_displacement {1000 400}
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_$tag.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
}

file delete $::env(REPORTS_DIR)/5_1_grt_timing.rpt
estimate_parasitics -global_routing
slice_grt_slack "Before repair, parasitics from the global routes, propagated clocks"

# Repair slew, capacitance and fanout, then setup and hold
# This runs ahead of the antenna repair, because repair_timing after it
# stopped with EST-0104 on the diode nets. Each repair is followed by
# legalization and a whole global route.
repair_design_helper
slice_route_again post_repair_design

repair_timing_helper
slice_route_again post_repair_timing
slice_grt_slack "After repair"

# Repair antennas with a margin on the ratio
# Each later repair after detailed routing costs a whole routing pass.
repair_antennas -iterations 5 -ratio_margin 30
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
slice_grt_slack "After the antenna repair"

# Keep the worst paths and the electrical misses
set report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {capacitance slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec grep -E "^(slow|fast|Before|After)" $report]
