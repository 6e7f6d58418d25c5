# Stop command ECO on release 1.1's routed top

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ECO_DIR := $(ECO_ROOT)/flow/epd_engine
ECO_WORK := $(ECO_ROOT)/build/eco/flow/epd_engine
ECO_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/epd_engine/base
ECO_REPORTS := $(ECO_WORK)/reports/ihp-sg13g2/epd_engine/base
ECO_STAMPS := $(ECO_WORK)/stamps
ECO_CORES ?= 8

# The start is the routed top that make rebuilds for release 1.1
ECO_START := $(ECO_ROOT)/build/flow/epd_engine/results/ihp-sg13g2/epd_engine/base/6_final.odb
# The slice views that the ECO reads, from views/epd_slice_reset, where the
# slice's reset ECO (flow/epd_slice/eco_reset.mk) commits its own, and that
# ECO's GDS
ECO_SLICE_VIEWS := $(ECO_ROOT)/views/epd_slice_reset
ECO_SLICE_VIEW_FILES = $(ECO_SLICE_VIEWS)/epd_slice.lef $(foreach corner,slow typ fast,$(ECO_SLICE_VIEWS)/epd_slice_$(corner).lib)
# The patch and the route read only the slice's LEF; timing from the final stage on
ECO_SLICE_GDS := $(ECO_ROOT)/build/eco/flow/epd_slice/results/ihp-sg13g2/epd_slice/base/6_final.gds
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_DIR)/config.mk \
             WORK_HOME=$(ECO_WORK) NUM_CORES=$(ECO_CORES) EPD_SLICE_ABSTRACT=$(ECO_SLICE_VIEWS)

# The patched RTL from make eco-rtl, without the slice's own units
ECO_SLICE_RTL = epd_slice.sv state_rmw.sv frame_port.sv pixel_lane.sv wave_copy.sv drive_out.sv slice_%.sv
ECO_RTL = $(addprefix $(ECO_ROOT)/,$(filter-out $(addprefix build/eco/src/rtl/,$(ECO_SLICE_RTL)), \
            $(shell python3 $(ECO_ROOT)/flow/common/design_files.py $(ECO_ROOT)/designs/epd_engine_stop.json)))

ECO_SYNTH_INPUTS = $(ECO_RTL) $(TOP_SYNTH_INPUTS)
ECO_PATCH_INPUTS = $(ECO_RESULTS)/1_2_yosys.v $(ECO_START) $(ECO_ROOT)/flow/common/eco_patch.py \
                   $(ECO_DIR)/eco_stop_patch.tcl $(ECO_DIR)/eco_stop_dump.tcl $(ECO_DIR)/eco_stop_diodes.txt \
                   $(ECO_SLICE_VIEWS)/epd_slice.lef
ECO_ROUTE_INPUTS = $(ECO_RESULTS)/eco_1_patch.odb $(ECO_DIR)/eco_stop_hold.tcl $(ECO_DIR)/eco_stop_splice.tcl \
                   $(ECO_ROOT)/flow/common/def_splice.py $(ECO_ROOT)/flow/common/def_rects.py \
                   $(ECO_ROOT)/flow/common/drc_nets.py $(ECO_ROOT)/flow/common/def_wires.py
ECO_CLOSE_INPUTS = $(ECO_RESULTS)/eco_2_route.odb $(ECO_DIR)/eco_stop_close.tcl $(ECO_ROOT)/flow/common/timing_eco.tcl \
                   $(ECO_ROOT)/flow/common/eco_extract.tcl $(ECO_SLICE_VIEW_FILES)
ECO_FINAL_INPUTS = $(ECO_RESULTS)/eco_3_close.odb $(ECO_DIR)/eco_stop_repair.tcl $(ECO_SLICE_VIEW_FILES)
ECO_VIEW_INPUTS = $(ECO_RESULTS)/6_final.odb $(ECO_DIR)/views.tcl $(ECO_ROOT)/constraints/epd_engine.func.sdc $(ECO_SLICE_VIEW_FILES)

.PHONY: eco-synth eco-patch eco-route eco-close eco-final eco-views FORCE_ECO

FORCE_ECO:

eco-synth: $(ECO_STAMPS)/synth.done
eco-patch: $(ECO_STAMPS)/patch.done
eco-route: $(ECO_STAMPS)/route.done
eco-close: $(ECO_STAMPS)/close.done
eco-final: $(ECO_STAMPS)/gds.done
eco-views: $(ECO_STAMPS)/views.done

$(ECO_STAMPS):
	mkdir -p $@

eco_digest = python3 $(ECO_ROOT)/flow/common/stamp.py $@ $(1) $(TOOL_VERSIONS)

$(ECO_STAMPS)/synth.sum: FORCE_ECO | $(ECO_STAMPS)
	@$(call eco_digest,$(ECO_SYNTH_INPUTS))

$(ECO_STAMPS)/patch.sum: FORCE_ECO | $(ECO_STAMPS)/synth.done
	@$(call eco_digest,$(ECO_PATCH_INPUTS))

$(ECO_STAMPS)/route.sum: FORCE_ECO | $(ECO_STAMPS)/patch.done
	@$(call eco_digest,$(ECO_ROUTE_INPUTS))

$(ECO_STAMPS)/close.sum: FORCE_ECO | $(ECO_STAMPS)/route.done
	@$(call eco_digest,$(ECO_CLOSE_INPUTS))

$(ECO_STAMPS)/final.sum: FORCE_ECO | $(ECO_STAMPS)/close.done
	@$(call eco_digest,$(ECO_FINAL_INPUTS))

$(ECO_STAMPS)/gds.sum: FORCE_ECO | $(ECO_STAMPS)/final.done
	@$(call eco_digest,$(ECO_RESULTS)/6_final.odb $(ECO_SLICE_GDS))

$(ECO_STAMPS)/views.sum: FORCE_ECO | $(ECO_STAMPS)/gds.done
	@$(call eco_digest,$(ECO_VIEW_INPUTS))

# Synthesis of the patched RTL with release 1.1's synthesis settings
$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.sum
	@echo "eco: synthesis of the patched RTL"
	$(ECO_ORFS) VERILOG_FILES="$(ECO_RTL)" do-yosys-canonicalize do-yosys
	test -s $(ECO_RESULTS)/1_2_yosys.v
	touch $@

# The patch: the new netlist's cones that the routed top lacks, placed with
# every routed cell locked
$(ECO_STAMPS)/patch.done: $(ECO_STAMPS)/patch.sum
	@echo "eco: netlist patch and placement"
	test -s $(ECO_START)
	cp $(ECO_START) $(ECO_RESULTS)/eco_0_start.odb
	cp $(basename $(ECO_START)).sdc $(ECO_RESULTS)/eco_0_start.sdc
	EPD_ODB=$(ECO_RESULTS)/eco_0_start.odb EPD_DUMP=$(ECO_RESULTS)/eco_0_start.tsv \
	  openroad -no_init -no_splash -exit $(ECO_DIR)/eco_stop_dump.tcl
	cd $(ECO_RESULTS) && yosys -q -l $(ECO_REPORTS)/eco_0_json.log -p "$(foreach lib,$(ECO_LIBS),read_liberty -lib $(lib);) \
	  read_verilog 1_2_yosys.v; hierarchy -top epd_engine; write_json eco_0_new.json"
	python3 $(ECO_ROOT)/flow/common/eco_patch.py --db $(ECO_RESULTS)/eco_0_start.tsv --new $(ECO_RESULTS)/eco_0_new.json \
	  --top epd_engine --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --scan-map sg13g2_dfrbp_1=sg13g2_sdfrbp_1 --inserted 'scan_out*' --anchor u_stopped_sync=u_update_sync \
	  --anchor u_update_end_sync=u_update_sync --anchor u_fill_end_sync=u_fill_sync --anchor update_end=update_busy_held --anchor fill_end=fill_running \
	  --out $(ECO_RESULTS)/eco_patch.tsv --report $(ECO_REPORTS)/eco_0_patch.rpt
	$(ECO_ORFS) EPD_ECO_PATCH=$(ECO_RESULTS)/eco_patch.tsv EPD_ECO_DIODE_NETS=$(ECO_DIR)/eco_stop_diodes.txt run RUN_SCRIPT=$(ECO_DIR)/eco_stop_patch.tcl RUN_LOG_NAME_STEM=eco_1_patch
	test -s $(ECO_RESULTS)/eco_1_patch.odb
	touch $@

# Route the changed nets with every other net held, then splice their
# wiring into the patched database. Held wires that cross a pin's access
# leave violations that the router cannot clear, so each round that ends with
# violations releases the held nets in them for the next, in up to eight
# rounds. A trial on release 1.1's top went 60, 4, 1, 1 and 0.
ECO_ROUND_ITERATIONS ?= 12
ECO_HOLD_ARGS = EPD_ECO_DEF=$(ECO_RESULTS)/eco_1_patch.def EPD_ECO_RECTS=$(ECO_RESULTS)/eco_1_rects.tsv \
  EPD_ECO_CHANGED=$(ECO_RESULTS)/eco_changed_nets.txt EPD_ECO_NEW_CELLS=$(ECO_RESULTS)/eco_new_cells.txt \
  EPD_ECO_RELEASED=$(ECO_RESULTS)/eco_released_nets.txt EPD_ECO_ROUTED_DEF=$(ECO_RESULTS)/eco_2_routed_nets.def
$(ECO_STAMPS)/route.done: $(ECO_STAMPS)/route.sum
	@echo "eco: route of the changed nets"
	python3 $(ECO_ROOT)/flow/common/def_rects.py $(ECO_RESULTS)/eco_1_patch.def $(ECO_RESULTS)/eco_1_rects.tsv
	echo "# Generated by flow/epd_engine/eco_stop.mk: no net released yet" > $(ECO_RESULTS)/eco_extra_release.txt
	for round in 1 2 3 4 5 6 7 8; do \
	  rm -f $(ECO_RESULTS)/eco_2_routed_nets.def $(ECO_RESULTS)/eco_2_violations.txt; \
	  $(ECO_ORFS) $(ECO_HOLD_ARGS) EPD_ECO_TRIAL_ROUND=1 EPD_ECO_DRT_ITERATIONS=$(ECO_ROUND_ITERATIONS) \
	    EPD_ECO_EXTRA_RELEASE=$(ECO_RESULTS)/eco_extra_release.txt \
	    run RUN_SCRIPT=$(ECO_DIR)/eco_stop_hold.tcl RUN_LOG_NAME_STEM=eco_2_hold_$$round || exit 1; \
	  violations=$$(cat $(ECO_RESULTS)/eco_2_violations.txt); \
	  echo "eco: route round $$round left $$violations violations"; \
	  cp $(ECO_REPORTS)/eco_2_route_drc.rpt $(ECO_REPORTS)/eco_2_route_drc_$$round.rpt; \
	  [ "$$violations" = 0 ] && break; \
	  cat $(ECO_RESULTS)/eco_changed_nets.txt $(ECO_RESULTS)/eco_released_nets.txt > $(ECO_RESULTS)/eco_round_nets.txt; \
	  python3 $(ECO_ROOT)/flow/common/drc_nets.py $(ECO_REPORTS)/eco_2_route_drc_$$round.rpt \
	    $(ECO_RESULTS)/eco_round_nets.txt $(ECO_RESULTS)/eco_extra_release.txt || exit 1; \
	done; \
	test "$$(cat $(ECO_RESULTS)/eco_2_violations.txt)" = 0 || { echo "eco: the route left violations after eight rounds"; exit 1; }
	test -s $(ECO_RESULTS)/eco_2_routed_nets.def
	cat $(ECO_RESULTS)/eco_changed_nets.txt $(ECO_RESULTS)/eco_released_nets.txt > $(ECO_RESULTS)/eco_rerouted_nets.txt
	python3 $(ECO_ROOT)/flow/common/def_splice.py --base $(ECO_RESULTS)/eco_1_patch.def \
	  --routed $(ECO_RESULTS)/eco_2_routed_nets.def --changed $(ECO_RESULTS)/eco_rerouted_nets.txt \
	  --out $(ECO_RESULTS)/eco_2_route.def
	python3 $(ECO_ROOT)/flow/common/def_wires.py --def $(ECO_RESULTS)/eco_2_route.def \
	  --nets $(ECO_RESULTS)/eco_rerouted_nets.txt --out $(ECO_RESULTS)/eco_2_wires.tsv
	$(ECO_ORFS) EPD_ECO_WIRES=$(ECO_RESULTS)/eco_2_wires.tsv run RUN_SCRIPT=$(ECO_DIR)/eco_stop_splice.tcl RUN_LOG_NAME_STEM=eco_2_splice
	test -s $(ECO_RESULTS)/eco_2_route.odb
	touch $@

# Closure on the spliced route: the slices' master from the views' LEF,
# then buffers against slew and capacitance, setup resizing in place, hold
# delay and antenna diodes, each routing only the nets that it changed
# (eco_stop_close.tcl). No routed cell moves.
$(ECO_STAMPS)/close.done: $(ECO_STAMPS)/close.sum
	@echo "eco: closure on the routed top"
	rm -f $(ECO_RESULTS)/eco_3_close.odb
	cp $(ECO_RESULTS)/eco_0_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) EPD_ECO_SLICE_LEF=$(ECO_SLICE_VIEWS)/epd_slice.lef run RUN_SCRIPT=$(ECO_DIR)/eco_stop_close.tcl RUN_LOG_NAME_STEM=eco_3_close
	test -s $(ECO_RESULTS)/eco_3_close.odb
	touch $@

# Checks, the final database and its GDS
$(ECO_STAMPS)/final.done: $(ECO_STAMPS)/final.sum
	@echo "eco: checks and final database"
	cp $(ECO_RESULTS)/eco_0_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) EPD_ECO_FINAL_DB=eco_3_close.odb run RUN_SCRIPT=$(ECO_DIR)/eco_stop_repair.tcl RUN_LOG_NAME_STEM=eco_3_repair
	test -s $(ECO_RESULTS)/6_final.odb
	touch $@

$(ECO_STAMPS)/gds.done: $(ECO_STAMPS)/gds.sum
	@echo "eco: GDS"
	rm -f $(ECO_RESULTS)/6_final.gds
	cp $(ECO_RESULTS)/eco_0_start.sdc $(ECO_RESULTS)/6_final.sdc
	test -s $(ECO_SLICE_GDS)
	$(ECO_ORFS) ADDITIONAL_GDS="$(foreach m,512x32 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_$(m)_c2_bm_bist.gds) $(ECO_SLICE_GDS)" do-gds
	test -s $(ECO_RESULTS)/6_final.gds
	touch $@

# Hand-off views of the top after the ECO, one corner in each session
ECO_VIEWS := $(ECO_WORK)/views
$(ECO_STAMPS)/views.done: $(ECO_STAMPS)/views.sum
	@echo "eco: hand-off views"
	mkdir -p $(ECO_VIEWS)
	cp $(ECO_ROOT)/constraints/epd_engine.func.sdc $(ECO_ROOT)/constraints/epd_engine.shift.sdc $(ECO_VIEWS)/
	cp $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)/epd_engine.gds
	for corner in slow typ fast; do \
	  EPD_CORNER=$$corner EPD_VIEWS=$(ECO_VIEWS) EPD_SDC=$(ECO_ROOT)/constraints/epd_engine.func.sdc \
	    $(ECO_ORFS) run RUN_SCRIPT=$(ECO_DIR)/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	  test -s $(ECO_VIEWS)/epd_engine_$$corner.lib || exit 1; \
	done
	cp $(ECO_RESULTS)/6_final.v $(ECO_VIEWS)/epd_engine.v
	test -s $(ECO_VIEWS)/epd_engine.lef
	touch $@

ECO_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
           $(foreach m,512x32 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(m)_c2_bm_bist_typ_1p20V_25C.lib) \
           $(ECO_SLICE_VIEWS)/epd_slice_typ.lib

# Copy the ECO top's Liberty into views/, where its sign-off compares them
# with the ones just built. The LEF is compared with release 1.1's.
.PHONY: eco-views-commit
eco-views-commit: $(ECO_STAMPS)/views.done
	mkdir -p $(ECO_ROOT)/views/epd_engine_stop
	cp $(foreach corner,slow typ fast,$(ECO_VIEWS)/epd_engine_$(corner).lib) $(ECO_ROOT)/views/epd_engine_stop/
