# Antenna repair with a margin at global route
#
# The flow's own repair at global route (MAX_REPAIR_ANTENNAS_ITER_GRT) holds
# each net to the kit's ratio on the global routes. The detailed routes then
# differ: in run r18, three nets broke the ratio only after detailed routing,
# the repair after it put six diodes in, and the detailed route that followed
# stayed 28 minutes in one worker of its "3rd guides tiles iteration" with 61
# violations left, as the top's ECO routes of runs r15 and r16 had. A margin
# here puts those diodes in before detailed routing, so that the repair after
# it finds nothing and no second detailed route runs.
set ::epd_grt_antenna_margin 20
puts "antennas: repair at global route with a ratio margin of $::epd_grt_antenna_margin%"
repair_antennas -iterations 5 -ratio_margin $::epd_grt_antenna_margin
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
estimate_parasitics -global_routing
