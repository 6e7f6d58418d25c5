# epd_slice flow settings

EPD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
EPD_BLOCK_DIR := $(EPD_ROOT)/flow/epd_slice
EPD_COMMON_DIR := $(EPD_ROOT)/flow/common

export DESIGN_NAME = epd_slice
export PLATFORM = ihp-sg13g2

# Sources
export VERILOG_FILES = $(addprefix $(EPD_ROOT)/,$(shell python3 $(EPD_COMMON_DIR)/design_files.py $(EPD_ROOT)/designs/epd_slice.json))
export SDC_FILE = $(EPD_ROOT)/constraints/epd_slice.func.sdc
export EPD_SDC = $(SDC_FILE)
export EPD_BLOCK_DIR EPD_COMMON_DIR

# SRAM views, slow and fast in the repair corners and typical for synthesis
SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export CORNERS = slow fast

# Layer RC fitted to the sign-off extraction of both routed levels (flow/rc), in
# place of the platform's, whose Metal5 capacitance is 40% of the extracted value
export LAYER_PARASITICS_FILE = $(EPD_COMMON_DIR)/layer_rc.tcl

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000

# Keep flops on the Q/QN masters, so that scan_replace finds sg13g2_sdfrbp_1.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
  sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2

# Floorplan
# The outline is written from the synthesized area before the floorplan runs, so
# it is still missing during synthesis.
-include $(WORK_HOME)/epd_slice.outline.mk
export PLACE_SITE = CoreSite
export MAKE_TRACKS = $(EPD_COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL = $(EPD_COMMON_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(EPD_BLOCK_DIR)/floorplan.tcl
export EPD_TARGETS = $(EPD_BLOCK_DIR)/floorplan_targets.json
export TAPCELL_TCL = $(SCRIPTS_DIR)/noop.tcl
export PRE_PDN_TCL = $(EPD_BLOCK_DIR)/scan.tcl
export PDN_TCL = $(EPD_BLOCK_DIR)/pdn.tcl

# Placement
# Chains are stitched by place after the first global placement, and the
# scan enable tree is built before repair, since global placement removes
# every buffer.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(EPD_BLOCK_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(EPD_BLOCK_DIR)/scan_enable.tcl
export PRE_IO_PLACEMENT_TCL = $(EPD_BLOCK_DIR)/pins.tcl
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3
export PLACE_DENSITY ?= 0.60
# Repair adds buffers after the grid's global connection, so tie their supplies
export POST_DETAIL_PLACE_TCL = $(EPD_COMMON_DIR)/connect_supplies.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN = 0.05
# Margins for what detailed routing adds over the global routes: the fitted
# layer RC leaves a median error of 11% per net (flow/common/layer_rc.tcl).
export SETUP_SLACK_MARGIN = 0.1
export CAP_MARGIN = 15
export SLEW_MARGIN = 15

# Reports
export SKIP_REPORT_METRICS = 1

# Clock tree, routing and finishing, which only the later stages read
include $(EPD_BLOCK_DIR)/backend.mk
