# epd_slice settings after placement

# Clock tree
# The kit limits every fanout to 8, clock nets included.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(EPD_BLOCK_DIR)/clock.tcl

# Global route
# Repair is left out of the global route step. Its incremental reroutes took
# 49 of the 91 minutes there and stopped with GRT-0232 on the cells it added.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(EPD_BLOCK_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(EPD_BLOCK_DIR)/route_timing.tcl

# Fill without decap cells, which break M1.b on this kit
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
