# epd_engine targets

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_DIR := $(TOP_ROOT)/flow/epd_engine
TOP_WORK := $(TOP_ROOT)/build/flow/epd_engine
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/epd_engine/base
TOP_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/epd_engine/base
TOP_STAMPS := $(TOP_WORK)/stamps

# The machine is shared, so the top never takes more than 6 threads.
TOP_CORES := 6

TOP_SLICE_ABSTRACT ?= $(TOP_ROOT)/build/flow/epd_slice/abstract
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
                       $(TOP_DIR)/pdn_check.tcl $(TOP_DIR)/config.mk $(TOP_SLICE_ABSTRACT)/epd_slice.lef
TOP_PLACE_INPUTS = $(TOP_RESULTS)/2_floorplan.odb $(TOP_DIR)/pins.tcl $(TOP_DIR)/config.mk
TOP_REPAIR_INPUTS = $(TOP_RESULTS)/3_place.odb $(TOP_DIR)/repair_place.tcl
TOP_REPORT_INPUTS = $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_SDC) $(TOP_ROOT)/flow/common/report_timing.tcl \
                    $(TOP_DIR)/utilization.tcl

# Slow-corner views for the placed report
TOP_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_
TOP_LIBS_SLOW = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(TOP_SRAM_LIB)512x32_c2_bm_bist_slow_1p08V_125C.lib $(TOP_SRAM_LIB)256x32_c2_bm_bist_slow_1p08V_125C.lib \
                $(TOP_SLICE_ABSTRACT)/epd_slice_slow.lib

.PHONY: top-synth top-floorplan top-place top-repair top-report top-check top-early top-clean FORCE_TOP

FORCE_TOP:

top-synth: $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place: $(TOP_STAMPS)/place.done $(TOP_STAMPS)/repair.done $(TOP_STAMPS)/report.done
top-repair: $(TOP_STAMPS)/repair.done
top-report: $(TOP_STAMPS)/report.done

$(TOP_STAMPS):
	mkdir -p $@

# Rewrite a stage's content stamp, which gets a new date only on a change
top_digest = python3 $(TOP_ROOT)/flow/common/stamp.py $@ $(1) --text "$(TOP_SLICE_ABSTRACT)" $(TOOL_VERSIONS)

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

# Constraints and taps of the placed top, before routing
top-early: $(TOP_STAMPS)/repair.done
	cd $(TOP_ROOT) && signoff run signoff/epd_engine.toml \
	  --early build/flow/epd_engine/results/ihp-sg13g2/epd_engine/base/3_6_place_repair_timing.odb

top-clean:
	rm -rf $(TOP_WORK)
