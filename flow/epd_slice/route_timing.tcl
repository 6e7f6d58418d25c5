# Timing at global route

# Write slack from global-route parasitics before detailed routing starts
# No repair runs here yet. The stock repair of this step is skipped
# (SKIP_INCREMENTAL_REPAIR), and repair_timing run from this hook after the
# antenna repair stopped with EST-0104.
set report [open $::env(REPORTS_DIR)/5_1_grt_timing.rpt w]
puts $report "Timing at global route, parasitics from the global routes, propagated clocks, before repair"
foreach corner {slow fast} {
  puts $report [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report
report_checks -path_delay max -group_path_count 5 -fields {capacitance slew} -digits 3 >> $::env(REPORTS_DIR)/5_1_grt_timing.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 >> $::env(REPORTS_DIR)/5_1_grt_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS_DIR)/5_1_grt_timing.rpt
puts [exec head -3 $::env(REPORTS_DIR)/5_1_grt_timing.rpt]
