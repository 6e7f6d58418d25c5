# Setup repair after placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
estimate_parasitics -placement

# Repair setup only; hold waits for the clock tree, since clocks are ideal here
repair_timing -setup -repair_tns 100 -verbose

# Legalize the resized and new cells, and tie their supplies
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
