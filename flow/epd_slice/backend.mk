# epd_slice settings after placement

# Clock tree
# The kit limits every fanout to 8, clock nets included.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(EPD_BLOCK_DIR)/clock.tcl

# Routing and finishing, in a file of their own so that a change there
# leaves the clock tree in place
include $(EPD_BLOCK_DIR)/route.mk
