# Slice clock tree follow-up

# Read the port budgets again against the built tree, then repair
set ::clock_tree_built 1
source $::env(EPD_SDC)
repair_timing_helper
detailed_placement
