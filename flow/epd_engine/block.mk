# epd_engine targets

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_DIR := $(TOP_ROOT)/flow/epd_engine
TOP_WORK := $(TOP_ROOT)/build/flow/epd_engine
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/epd_engine/base
TOP_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/epd_engine/base
TOP_STAMPS := $(TOP_WORK)/stamps

# The machine is shared, so the top never takes more than 6 threads. Pass
# TOP_CORES=4 while the slice's own back end runs.
TOP_CORES ?= 6

# The top is implemented and signed off on the routed slice's committed views
TOP_SLICE_ABSTRACT ?= $(TOP_ROOT)/views/epd_slice
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_DIR)/config.mk \
             WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) EPD_SLICE_ABSTRACT=$(TOP_SLICE_ABSTRACT)

# Stage inputs
# A stage is redone when the content of one of its inputs changes, whatever
# the files' dates say.
TOP_SLICE_RTL = epd_slice.sv state_rmw.sv frame_port.sv pixel_lane.sv wave_copy.sv drive_out.sv slice_%.sv
TOP_RTL = $(addprefix $(TOP_ROOT)/,$(filter-out $(addprefix rtl/,$(TOP_SLICE_RTL)), \
            $(shell python3 $(TOP_ROOT)/flow/common/design_files.py $(TOP_ROOT)/designs/epd_engine.json)))
TOP_SDC = $(TOP_ROOT)/constraints/epd_engine.func.sdc
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_SDC) $(TOP_DIR)/config.mk $(TOP_ROOT)/flow/common/design_files.py \
                   $(addprefix $(TOP_SLICE_ABSTRACT)/epd_slice_,typ.lib slow.lib fast.lib)
TOP_FLOORPLAN_INPUTS = $(TOP_RESULTS)/1_2_yosys.v $(TOP_DIR)/outline.py $(TOP_DIR)/macros.tcl \
                       $(TOP_DIR)/rows.tcl $(TOP_DIR)/scan_replace.tcl $(TOP_DIR)/regions.tcl $(TOP_DIR)/pdn.tcl \
                       $(TOP_DIR)/pdn_check.tcl $(TOP_DIR)/fastroute.tcl $(TOP_DIR)/config.mk $(TOP_ROOT)/flow/common/layer_rc.tcl \
                       $(TOP_SLICE_ABSTRACT)/epd_slice.lef
TOP_PLACE_INPUTS = $(TOP_RESULTS)/2_floorplan.odb $(TOP_DIR)/pins.tcl $(TOP_DIR)/release_guides.tcl $(TOP_DIR)/config.mk \
                   $(addprefix $(TOP_SLICE_ABSTRACT)/epd_slice_,typ.lib slow.lib fast.lib)
TOP_REPAIR_INPUTS = $(TOP_RESULTS)/3_place.odb $(TOP_DIR)/repair_place.tcl
TOP_REPORT_INPUTS = $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_SDC) $(TOP_ROOT)/flow/common/report_timing.tcl \
                    $(TOP_DIR)/utilization.tcl

# Slow-corner views for the placed report
TOP_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_
TOP_LIBS_SLOW = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(TOP_SRAM_LIB)512x32_c2_bm_bist_slow_1p08V_125C.lib $(TOP_SRAM_LIB)256x32_c2_bm_bist_slow_1p08V_125C.lib \
                $(TOP_SLICE_ABSTRACT)/epd_slice_slow.lib

.PHONY: top-synth top-floorplan top-place top-repair top-report top-check top-cuts top-early top-clean FORCE_TOP \
  top-scan top-clock top-grt top-route top-final top-views top-views-commit top-backend top-signoff

FORCE_TOP:

top-synth: $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place: $(TOP_STAMPS)/place.done $(TOP_STAMPS)/repair.done $(TOP_STAMPS)/report.done
top-repair: $(TOP_STAMPS)/repair.done
top-report: $(TOP_STAMPS)/report.done

$(TOP_STAMPS):
	mkdir -p $@

# Rewrite a stage's content stamp, which gets a new date only on a change.
# The slice views are named relative to the repository, so that a checkout
# laid in another folder keeps its stamps.
top_digest = python3 $(TOP_ROOT)/flow/common/stamp.py $@ $(1) --text "$(patsubst $(TOP_ROOT)/%,%,$(TOP_SLICE_ABSTRACT))" $(TOOL_VERSIONS)

# Time a step and take its peak memory
TOP_TIME = /usr/bin/time -f "top: $(1) took %E, peak memory %M KB"

$(TOP_STAMPS)/synth.sum: FORCE_TOP | $(TOP_STAMPS)
	@$(call top_digest,$(TOP_SYNTH_INPUTS))

$(TOP_STAMPS)/floorplan.sum: FORCE_TOP | $(TOP_STAMPS)/synth.done
	@$(call top_digest,$(TOP_FLOORPLAN_INPUTS))

$(TOP_STAMPS)/place.sum: FORCE_TOP | $(TOP_STAMPS)/floorplan.done
	@$(call top_digest,$(TOP_PLACE_INPUTS))

$(TOP_STAMPS)/repair.sum: FORCE_TOP | $(TOP_STAMPS)/place.done
	@$(call top_digest,$(TOP_REPAIR_INPUTS))

$(TOP_STAMPS)/report.sum: FORCE_TOP | $(TOP_STAMPS)/repair.done
	@$(call top_digest,$(TOP_REPORT_INPUTS))

# Hierarchical synthesis with the slice as a black box
$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.sum
	@echo "top: synthesis"
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# Outline, slices and SRAMs, scan flops, power grid
$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.sum
	@echo "top: floorplan"
	$(TOP_ORFS) do-floorplan
	touch $@

# Pins, global placement, resizing, detailed placement
$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.sum
	@echo "top: placement"
	$(TOP_ORFS) do-place
	touch $@

# Setup repair of the placed top
$(TOP_STAMPS)/repair.done: $(TOP_STAMPS)/repair.sum
	@echo "top: setup repair"
	$(call TOP_TIME,setup repair) $(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/repair_place.tcl \
	  RUN_LOG_NAME_STEM=3_6_place_repair_timing
	test -s $(TOP_RESULTS)/3_6_place_repair_timing.odb
	touch $@

# Slow-corner timing and utilization of the placed top
$(TOP_STAMPS)/report.done: $(TOP_STAMPS)/report.sum
	@echo "top: placed timing report"
	EPD_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb EPD_LIBS="$(TOP_LIBS_SLOW)" EPD_SDC=$(TOP_SDC) \
	  EPD_REPORT=$(TOP_REPORTS)/3_timing_slow.rpt PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  $(call TOP_TIME,timing report) openroad -no_init -no_splash -threads $(TOP_CORES) -exit \
	  $(TOP_ROOT)/flow/common/report_timing.tcl
	test -s $(TOP_REPORTS)/3_timing_slow.rpt
	EPD_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb EPD_REPORT=$(TOP_REPORTS)/3_utilization.rpt \
	  openroad -no_init -no_splash -exit $(TOP_DIR)/utilization.tcl
	test -s $(TOP_REPORTS)/3_utilization.rpt
	touch $@

# Floorplan check of the placed top
top-check: $(TOP_STAMPS)/repair.done
	python3 $(TOP_ROOT)/flow/check_floorplan.py --odb $(TOP_RESULTS)/3_6_place_repair_timing.odb \
	  --targets $(TOP_DIR)/floorplan_targets.json --settings $(TOP_DIR)/config.mk

# Nets across vertical cuts of the north strip against its horizontal tracks
top-cuts: $(TOP_STAMPS)/repair.done
	EPD_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb EPD_FASTROUTE=$(TOP_DIR)/fastroute.tcl \
	  EPD_REPORT=$(TOP_REPORTS)/3_cut_table.rpt openroad -no_init -no_splash -exit $(TOP_ROOT)/scripts/cut_table.tcl
	test -s $(TOP_REPORTS)/3_cut_table.rpt

# Constraints and taps of the placed top, before routing
top-early: $(TOP_STAMPS)/repair.done
	cd $(TOP_ROOT) && signoff run signoff/epd_engine.toml \
	  --early build/flow/epd_engine/results/ihp-sg13g2/epd_engine/base/3_6_place_repair_timing.odb

top-clean:
	rm -rf $(TOP_WORK)

# Back end after placement
# Each stage starts from the database of the one before it, and its stamp
# holds that database, so a new placement or slice abstract reruns them all.
TOP_SLICE_GDS ?= $(TOP_ROOT)/build/flow/epd_slice/results/ihp-sg13g2/epd_slice/base/6_final.gds
TOP_VIEWS := $(TOP_WORK)/views
TOP_SCAN_INPUTS = $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_DIR)/scan_chains.tcl
TOP_CLOCK_INPUTS = $(TOP_RESULTS)/3_7_scan.odb $(TOP_DIR)/clock.tcl $(TOP_DIR)/slice_window.tcl $(TOP_SDC) $(TOP_DIR)/config.mk \
                   $(addprefix $(TOP_SLICE_ABSTRACT)/epd_slice_,typ.lib slow.lib fast.lib)
TOP_GRT_INPUTS = $(TOP_RESULTS)/4_cts.odb $(TOP_DIR)/route_layers.tcl $(TOP_DIR)/antennas.tcl $(TOP_DIR)/diodes.tcl \
                 $(TOP_DIR)/grt_report.tcl
TOP_ROUTE_INPUTS = $(TOP_RESULTS)/5_1_grt.odb $(TOP_DIR)/drt_antennas.tcl $(TOP_DIR)/diodes.tcl
TOP_FINAL_INPUTS = $(TOP_RESULTS)/5_route.odb $(TOP_DIR)/eco.tcl $(TOP_DIR)/trunk_eco.tcl $(TOP_ROOT)/flow/common/routed_eco.tcl \
                   $(TOP_ROOT)/flow/common/timing_eco.tcl $(TOP_ROOT)/flow/common/eco_extract.tcl $(TOP_DIR)/slice_window.tcl \
                   $(addprefix $(TOP_SLICE_ABSTRACT)/epd_slice_,slow.lib fast.lib)
TOP_GDS_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_SLICE_GDS)
TOP_VIEW_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_SDC) $(TOP_DIR)/views.tcl

top-scan: $(TOP_STAMPS)/scan.done
top-clock: $(TOP_STAMPS)/clock.done
top-grt: $(TOP_STAMPS)/grt.done
top-route: $(TOP_STAMPS)/route.done
top-final: $(TOP_STAMPS)/gds.done
top-views: $(TOP_STAMPS)/views.done
top-backend: top-final top-views

$(TOP_STAMPS)/scan.sum: FORCE_TOP | $(TOP_STAMPS)/repair.done
	@$(call top_digest,$(TOP_SCAN_INPUTS))

$(TOP_STAMPS)/clock.sum: FORCE_TOP | $(TOP_STAMPS)/scan.done
	@$(call top_digest,$(TOP_CLOCK_INPUTS))

$(TOP_STAMPS)/grt.sum: FORCE_TOP | $(TOP_STAMPS)/clock.done
	@$(call top_digest,$(TOP_GRT_INPUTS))

$(TOP_STAMPS)/route.sum: FORCE_TOP | $(TOP_STAMPS)/grt.done
	@$(call top_digest,$(TOP_ROUTE_INPUTS))

$(TOP_STAMPS)/final.sum: FORCE_TOP | $(TOP_STAMPS)/route.done
	@$(call top_digest,$(TOP_FINAL_INPUTS))

$(TOP_STAMPS)/gds.sum: FORCE_TOP | $(TOP_STAMPS)/final.done
	@$(call top_digest,$(TOP_GDS_INPUTS))

$(TOP_STAMPS)/views.sum: FORCE_TOP | $(TOP_STAMPS)/gds.done
	@$(call top_digest,$(TOP_VIEW_INPUTS))

# Scan chains by location and the scan_en tree
$(TOP_STAMPS)/scan.done: $(TOP_STAMPS)/scan.sum
	@echo "top: scan chains"
	rm -f $(TOP_RESULTS)/3_7_scan.odb
	$(call TOP_TIME,scan chains) $(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/scan_chains.tcl RUN_LOG_NAME_STEM=3_7_scan
	test -s $(TOP_RESULTS)/3_7_scan.odb
	touch $@

# Clock trunk, trees, and setup and hold repair against the built tree
$(TOP_STAMPS)/clock.done: $(TOP_STAMPS)/clock.sum
	@echo "top: clock trees"
	rm -f $(TOP_RESULTS)/4_1_cts.odb $(TOP_RESULTS)/4_cts.odb
	$(call TOP_TIME,clock trees) $(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/clock.tcl RUN_LOG_NAME_STEM=4_1_cts
	test -s $(TOP_RESULTS)/4_1_cts.odb
	cp $(TOP_RESULTS)/4_1_cts.odb $(TOP_RESULTS)/4_cts.odb
	touch $@

# Antenna cells at the slice pins, global route and its repairs
$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.sum
	@echo "top: global route"
	$(call TOP_TIME,global route) $(TOP_ORFS) do-5_1_grt
	test -s $(TOP_RESULTS)/5_1_grt.odb
	touch $@

# Detailed route and fill cells
# Stop a routing step that prints nothing for 20 minutes. In runs r15, r16,
# r18 and r19 a detailed route stayed in its "guides tiles" pass, on one
# thread, for 12 to 57 minutes without a line until it was stopped; the
# longest iteration of r19's whole detailed route took 9:37 and printed its
# progress every tenth of that.
TOP_WATCH = python3 $(TOP_ROOT)/flow/common/watchdog.py --quiet 1200 --name "top routing step" --
$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.sum
	@echo "top: detailed route"
	$(call TOP_TIME,detailed route) $(TOP_WATCH) $(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	test -s $(TOP_RESULTS)/5_route.odb
	touch $@

# Fill, the ECO on the routed database (flow/common/routed_eco.tcl), the final
# database, then the GDS with the slice and SRAM layouts merged
$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.sum
	@echo "top: ECO and final database"
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc
	$(call TOP_TIME,routed ECO) $(TOP_WATCH) $(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_1_eco
	$(call TOP_TIME,final report) $(TOP_ORFS) do-6_final.sdc do-6_report
	test -s $(TOP_RESULTS)/6_final.odb
	touch $@

$(TOP_STAMPS)/gds.done: $(TOP_STAMPS)/gds.sum
	@echo "top: GDS"
	rm -f $(TOP_RESULTS)/6_final.gds
	$(call TOP_TIME,GDS merge) $(TOP_ORFS) do-gds
	test -s $(TOP_RESULTS)/6_final.gds
	touch $@

# Hand-off views, one corner in each session
$(TOP_STAMPS)/views.done: $(TOP_STAMPS)/views.sum
	@echo "top: hand-off views"
	mkdir -p $(TOP_VIEWS)
	cp $(TOP_RESULTS)/6_final.v $(TOP_VIEWS)/epd_engine.v
	cp $(TOP_ROOT)/constraints/epd_engine.func.sdc $(TOP_ROOT)/constraints/epd_engine.shift.sdc $(TOP_VIEWS)/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS)/epd_engine.gds
	for corner in slow typ fast; do \
	  EPD_CORNER=$$corner EPD_VIEWS=$(TOP_VIEWS) EPD_SDC=$(TOP_SDC) \
	    $(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	  test -s $(TOP_VIEWS)/epd_engine_$$corner.lib || exit 1; \
	  test -s $(TOP_VIEWS)/epd_engine_$$corner.spef || exit 1; \
	done
	test -s $(TOP_VIEWS)/epd_engine.lef
	test -s $(TOP_VIEWS)/epd_engine.physical.v
	touch $@

# Copy the top's LEF and Liberty into views/, where sign-off compares them
# with the ones just built
top-views-commit: $(TOP_STAMPS)/views.done
	mkdir -p $(TOP_ROOT)/views/epd_engine
	cp $(TOP_VIEWS)/epd_engine.lef $(foreach corner,slow typ fast,$(TOP_VIEWS)/epd_engine_$(corner).lib) \
	  $(TOP_ROOT)/views/epd_engine/

# Whole sign-off run of the top. The check 'levels' needs the slice's own
# run, so start this only after it has completed.
top-signoff: $(TOP_STAMPS)/gds.done
	cd $(TOP_ROOT) && signoff run signoff/epd_engine.toml --out build/signoff/epd_engine
