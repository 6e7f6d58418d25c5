# epd_engine flow settings

EPD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
EPD_FLOW_DIR := $(EPD_ROOT)/flow/epd_engine

export DESIGN_NAME = epd_engine
export DESIGN_NICKNAME = epd_engine
export PLATFORM = ihp-sg13g2

# Slice abstract
# block.mk passes the folder, which TOP_SLICE_ABSTRACT can point at a draft
# view. Figures from such a run are not reported.
EPD_SLICE_ABSTRACT ?= $(EPD_ROOT)/views/epd_slice
export EPD_SLICE_LEF = $(EPD_SLICE_ABSTRACT)/epd_slice.lef

# Top SRAMs
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(TOP_SRAMS),$(SRAM_VIEWS)/lef/$(m).lef) $(EPD_SLICE_LEF)
export ADDITIONAL_GDS = $(foreach m,$(TOP_SRAMS),$(SRAM_VIEWS)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(TOP_SRAMS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib) \
                             $(EPD_SLICE_ABSTRACT)/epd_slice_typ.lib
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(TOP_SRAMS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(EPD_SLICE_ABSTRACT)/epd_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(TOP_SRAMS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(EPD_SLICE_ABSTRACT)/epd_slice_fast.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# Corners for repair and reports
export CORNERS = slow fast

# Layer RC fitted to the sign-off extraction of both routed levels (flow/rc), in
# place of the platform's, whose Metal5 capacitance is 40% of the extracted value
export LAYER_PARASITICS_FILE = $(EPD_ROOT)/flow/common/layer_rc.tcl

# Synthesis
# The slice's own units are left out, so that epd_slice stays a black box
# taken from its Liberty view.
SLICE_RTL = epd_slice.sv state_rmw.sv frame_port.sv pixel_lane.sv wave_copy.sv drive_out.sv slice_%.sv
DESIGN_RTL := $(shell python3 $(EPD_ROOT)/flow/common/design_files.py $(EPD_ROOT)/designs/epd_engine.json)
export VERILOG_FILES = $(addprefix $(EPD_ROOT)/,$(filter-out $(addprefix rtl/,$(SLICE_RTL)),$(DESIGN_RTL)))
export SDC_FILE = $(EPD_ROOT)/constraints/epd_engine.func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1

# Keep flops on the Q/QN masters, so that scan_replace finds sg13g2_sdfrbp_1.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
  sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2

# ABC maps with the typical Liberty. A 6 ns target leaves room for the slow
# corner, which is about 1.6 times slower.
export ABC_CLOCK_PERIOD_IN_PS = 6000

# Floorplan
# The outline follows from the slice abstract, see doc/floorplan_top.rst.
export EPD_EDGE_UM = 20
export EPD_CHANNEL_UM = 50
# The south strip keeps three rows of port buffers and antenna diodes below
# the slices, and gives the rest of its height to the north strip.
export EPD_SOUTH_STRIP_UM = 19
export EPD_PIN_CHANNEL_UM = 64.26
# The north strip carries every horizontal net of the top, since the slices
# block all routing layers below it. It takes all the height that the die-area
# goal leaves (569 rows), and its track use follows from the busiest vertical
# cut of the placed top (scripts/cut_table.tcl), see doc/floorplan_top.rst.
export EPD_NORTH_STRIP_UM ?= 298.5
EPD_OUTLINE := $(shell python3 $(EPD_FLOW_DIR)/outline.py $(EPD_SLICE_LEF) \
                 $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef)
export DIE_AREA = $(wordlist 1,4,$(EPD_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(EPD_OUTLINE))
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(EPD_ROOT)/flow/common/tracks.tcl

# Macros, rows, regions and scan
# Rows are cut within the halo of every macro. The overlay buffers stand two
# halos apart, so no row is left between them. Row pieces under 30 um, such as
# the edge strips beside slice 0 and slice 3, are removed because a scan flop
# (18.24 um) cannot be legalized in them.
export EPD_HALO_X_UM = 4.8
export EPD_HALO_Y_UM = 2.4
export EPD_ROW_MIN_UM = 30

# Each slice's boundary registers and its share of the rectangle mask are
# fenced into rows over its north edge, as many as their area needs at
# EPD_EDGE_DENSITY and never fewer than EPD_EDGE_ROWS.
export EPD_EDGE_ROWS = 8
export EPD_EDGE_DENSITY = 0.55

# The sequencer, the rectangle unit and the APB registers are guided into
# boxes beside the waveform table during global placement, sized at
# EPD_GUIDE_DENSITY.
export EPD_GUIDE_DENSITY = 0.6
export MACRO_PLACEMENT_TCL = $(EPD_FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(EPD_FLOW_DIR)/rows.tcl
export POST_TAPCELL_TCL = $(EPD_FLOW_DIR)/scan_replace.tcl
export PRE_PDN_TCL = $(EPD_FLOW_DIR)/regions.tcl

# Power grid
export PDN_TCL = $(EPD_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(EPD_FLOW_DIR)/pdn_check.tcl

# Pins
# Every port is placed by pins.tcl ahead of global placement, which then
# skips its pass without pins.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(EPD_FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(EPD_FLOW_DIR)/release_guides.tcl

# Placement
# Routability mode is off: the slices block Metal2 to TopMetal1 over most of
# the die, and its inflation then drove cells onto the slices. Timing mode is
# off too, because its buffering stopped global placement with RSZ-2008 (wire
# step options empty); repair_design still runs after it.
export PLACE_DENSITY ?= 0.65
# Take shorter Nesterov steps. With the 1,063.68 um slice, the stock 1.05 and
# 1.03 stopped global placement with GPL-0307 (divergence), and 1.01 converged.
export MAX_PLACE_STEP_COEF = 1.01
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Clock tree
# Leaves take 8 sinks at most, the fanout limit of the cell library.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export EPD_TOP_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.08
# Margins for what detailed routing adds over the global routes: the fitted
# layer RC leaves a median error of 11% per net (flow/common/layer_rc.tcl).
export SETUP_SLACK_MARGIN = 0.1
export CAP_MARGIN = 15
export SLEW_MARGIN = 15

# Routing
export FASTROUTE_TCL = $(EPD_FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(EPD_FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(EPD_FLOW_DIR)/grt_report.tcl
# Antennas after detailed routing (drt_antennas.tcl): one round of a diode
# beside every gate of each net that breaks the rule, with every other cell
# fixed, and a route of those nets alone. The route after the flow's own
# repair stalled on the top (run r18).
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(EPD_FLOW_DIR)/drt_antennas.tcl

# Finishing
# Plain fill cells only, since decap cells break M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export SKIP_REPORT_METRICS = 1
export ADDITIONAL_GDS += $(EPD_ROOT)/build/flow/epd_slice/results/ihp-sg13g2/epd_slice/base/6_final.gds
