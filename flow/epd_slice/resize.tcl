# Before the placement repair

# Build the scan enable tree, which global placement left without buffers
source $::env(EPD_BLOCK_DIR)/scan_enable.tcl

# Buffer the far bank inputs
source $::env(EPD_BLOCK_DIR)/pin_buffers.tcl
