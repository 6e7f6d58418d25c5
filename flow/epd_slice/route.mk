# epd_slice routing settings

# Global route
# The stock repair and antenna repair of this step are replaced by
# route_timing.tcl, which repairs timing first. The stock order stopped with
# EST-0104 when timing was repaired after the diodes went in.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(EPD_BLOCK_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(EPD_BLOCK_DIR)/route_timing.tcl

# Detailed route
# One antenna round after routing, since each round routes the whole block again
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
export DETAILED_ROUTE_END_ITERATION ?= 64

# Fill without decap cells, which break M1.b on this kit
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
