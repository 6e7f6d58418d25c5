# Release 1.2 reset ECO on release 1.1's routed slice
#
# The registers that feed a bank pin or a bank pin register within a cycle
# reset synchronously in release 1.2 (eco/reset_rtl.patch), so that the clk
# reset reaches the banks only through timed data paths. This makes that
# change on the routed slice with the scripts of the top's ECO
# (flow/epd_engine/eco_stop_*.tcl): patch proven by flow/common/eco_patch.py,
# new cells placed with every routed cell locked, every net routed again with
# the cells and the power grid held, then the hand-off views that the top's
# ECO reads.

RESET_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RESET_DIR := $(RESET_ROOT)/flow/epd_slice
RESET_SCRIPTS := $(RESET_ROOT)/flow/epd_engine
RESET_WORK := $(RESET_ROOT)/build/eco/flow/epd_slice
RESET_RESULTS := $(RESET_WORK)/results/ihp-sg13g2/epd_slice/base
RESET_REPORTS := $(RESET_WORK)/reports/ihp-sg13g2/epd_slice/base
RESET_STAMPS := $(RESET_WORK)/stamps
RESET_ABSTRACT := $(RESET_WORK)/abstract
RESET_CORES ?= 8

# The start is the routed slice that make rebuilds for release 1.1
RESET_BASE := $(RESET_ROOT)/build/flow/epd_slice
RESET_START := $(RESET_BASE)/results/ihp-sg13g2/epd_slice/base/6_final.odb
RESET_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(RESET_DIR)/config.mk \
               WORK_HOME=$(RESET_WORK) NUM_CORES=$(RESET_CORES)

# The slice's patched RTL from make eco-rtl
RESET_RTL = $(subst $(RESET_ROOT)/rtl/,$(RESET_ROOT)/build/eco/src/rtl/,$(addprefix $(RESET_ROOT)/, \
              $(shell python3 $(RESET_ROOT)/flow/common/design_files.py $(RESET_ROOT)/designs/epd_slice.json)))
RESET_LIB_TYP = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
RESET_LIBS = $(RESET_LIB_TYP) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib

RESET_SYNTH_INPUTS = $(RESET_RTL) $(RESET_DIR)/config.mk $(RESET_ROOT)/constraints/epd_slice.func.sdc
RESET_PATCH_INPUTS = $(RESET_RESULTS)/1_2_yosys.v $(RESET_START) $(RESET_ROOT)/flow/common/eco_patch.py \
                     $(RESET_SCRIPTS)/eco_stop_patch.tcl $(RESET_SCRIPTS)/eco_stop_dump.tcl
RESET_ROUTE_INPUTS = $(RESET_RESULTS)/eco_1_patch.odb $(RESET_DIR)/eco_strip.tcl $(RESET_DIR)/eco_route_layers.tcl \
                     $(RESET_ROOT)/flow/common/fastroute.tcl $(RESET_DIR)/route.mk $(RESET_DIR)/config.mk
RESET_REPAIR_INPUTS = $(RESET_RESULTS)/5_3_fillcell.odb $(RESET_DIR)/eco_reset_repair.tcl $(RESET_ROOT)/flow/common/routed_eco.tcl \
                      $(RESET_ROOT)/flow/common/timing_eco.tcl $(RESET_ROOT)/flow/common/eco_extract.tcl
RESET_FINAL_INPUTS = $(RESET_RESULTS)/eco_2_route.odb $(RESET_SCRIPTS)/eco_stop_repair.tcl
RESET_VIEW_INPUTS = $(RESET_RESULTS)/6_final.odb $(RESET_ROOT)/flow/common/abstract.tcl \
                    $(RESET_ROOT)/constraints/epd_slice.func.sdc $(RESET_ROOT)/constraints/epd_slice.shift.sdc

reset-repair: $(RESET_STAMPS)/repair.done

.PHONY: reset-synth reset-patch reset-route reset-repair reset-final reset-views reset-views-commit FORCE_RESET

FORCE_RESET:

reset-synth: $(RESET_STAMPS)/synth.done
reset-patch: $(RESET_STAMPS)/patch.done
reset-route: $(RESET_STAMPS)/route.done
reset-final: $(RESET_STAMPS)/gds.done
reset-views: $(RESET_STAMPS)/views.done

$(RESET_STAMPS):
	mkdir -p $@

reset_digest = python3 $(RESET_ROOT)/flow/common/stamp.py $@ $(1) $(TOOL_VERSIONS)

$(RESET_STAMPS)/synth.sum: FORCE_RESET | $(RESET_STAMPS)
	@$(call reset_digest,$(RESET_SYNTH_INPUTS))

$(RESET_STAMPS)/patch.sum: FORCE_RESET | $(RESET_STAMPS)/synth.done
	@$(call reset_digest,$(RESET_PATCH_INPUTS))

$(RESET_STAMPS)/route.sum: FORCE_RESET | $(RESET_STAMPS)/patch.done
	@$(call reset_digest,$(RESET_ROUTE_INPUTS))

$(RESET_STAMPS)/repair.sum: FORCE_RESET | $(RESET_STAMPS)/route.done
	@$(call reset_digest,$(RESET_REPAIR_INPUTS))

$(RESET_STAMPS)/final.sum: FORCE_RESET | $(RESET_STAMPS)/repair.done
	@$(call reset_digest,$(RESET_FINAL_INPUTS))

$(RESET_STAMPS)/gds.sum: FORCE_RESET | $(RESET_STAMPS)/final.done
	@$(call reset_digest,$(RESET_RESULTS)/6_final.odb)

$(RESET_STAMPS)/views.sum: FORCE_RESET | $(RESET_STAMPS)/gds.done
	@$(call reset_digest,$(RESET_VIEW_INPUTS))

# Synthesis of the patched slice RTL with release 1.1's synthesis settings
$(RESET_STAMPS)/synth.done: $(RESET_STAMPS)/synth.sum
	@echo "reset: synthesis of the patched slice RTL"
	test -s $(RESET_BASE)/epd_slice.outline.mk
	cp $(RESET_BASE)/epd_slice.outline.mk $(RESET_WORK)/epd_slice.outline.mk
	$(RESET_ORFS) VERILOG_FILES="$(RESET_RTL)" do-yosys-canonicalize do-yosys
	test -s $(RESET_RESULTS)/1_2_yosys.v
	touch $@

# The patch: the new netlist's cones that the routed slice lacks, placed with
# every routed cell locked
$(RESET_STAMPS)/patch.done: $(RESET_STAMPS)/patch.sum
	@echo "reset: netlist patch and placement"
	test -s $(RESET_START)
	cp $(RESET_START) $(RESET_RESULTS)/eco_0_start.odb
	cp $(basename $(RESET_START)).sdc $(RESET_RESULTS)/eco_0_start.sdc
	EPD_ODB=$(RESET_RESULTS)/eco_0_start.odb EPD_DUMP=$(RESET_RESULTS)/eco_0_start.tsv \
	  openroad -no_init -no_splash -exit $(RESET_SCRIPTS)/eco_stop_dump.tcl
	cd $(RESET_RESULTS) && yosys -q -l $(RESET_REPORTS)/eco_0_json.log -p "$(foreach lib,$(RESET_LIBS),read_liberty -lib $(lib);) \
	  read_verilog 1_2_yosys.v; hierarchy -top epd_slice; write_json eco_0_new.json"
	python3 $(RESET_ROOT)/flow/common/eco_patch.py --db $(RESET_RESULTS)/eco_0_start.tsv --new $(RESET_RESULTS)/eco_0_new.json \
	  --top epd_slice --liberty $(RESET_LIB_TYP) --scan-map sg13g2_dfrbp_1=sg13g2_sdfrbp_1 --inserted 'scan_out*' \
	  --out $(RESET_RESULTS)/eco_patch.tsv --report $(RESET_REPORTS)/eco_0_patch.rpt
	$(RESET_ORFS) EPD_ECO_PATCH=$(RESET_RESULTS)/eco_patch.tsv EPD_ECO_DIODE_NETS= EPD_ECO_BESIDE= \
	  run RUN_SCRIPT=$(RESET_SCRIPTS)/eco_stop_patch.tcl RUN_LOG_NAME_STEM=eco_1_patch
	test -s $(RESET_RESULTS)/eco_1_patch.odb
	touch $@

# Route every net again, clock nets included, on the patched placement, with
# release 1.1's route settings: global route with the slice's capacities and
# no repair (the patch adds no repair's cells), detailed route with one
# antenna round, fill. The cells, the clock tree's cells and the power grid
# stay. A route of only the changed nets, with every other net held as fixed
# wiring (the top's ECO route), stalled in run r24 between 162 and 211
# violations in four rounds, and a route of every signal net with the clock
# nets held stalled at about 70 after 43 iterations; release 1.1's own route
# of the whole slice reached none in 12 iterations.
$(RESET_STAMPS)/route.done: $(RESET_STAMPS)/route.sum
	@echo "reset: route of every net"
	rm -f $(RESET_RESULTS)/4_cts.odb $(RESET_RESULTS)/5_*.odb $(RESET_RESULTS)/eco_2_route.odb
	cp $(RESET_RESULTS)/eco_0_start.sdc $(RESET_RESULTS)/4_cts.sdc
	$(RESET_ORFS) run RUN_SCRIPT=$(RESET_DIR)/eco_strip.tcl RUN_LOG_NAME_STEM=eco_2_strip
	test -s $(RESET_RESULTS)/4_cts.odb
	$(RESET_ORFS) PRE_GLOBAL_ROUTE_TCL=$(RESET_DIR)/eco_route_layers.tcl POST_GLOBAL_ROUTE_TCL= \
	  do-5_1_grt do-5_2_route do-5_3_fillcell
	test -s $(RESET_RESULTS)/5_3_fillcell.odb
	grep -v '^#' $(RESET_RESULTS)/eco_changed_nets.txt > $(RESET_RESULTS)/eco_rerouted_nets.txt
	touch $@

# Timing closure on the routed slice with release 1.1's routed ECO without
# its clock steps (flow/epd_slice/eco_reset_repair.tcl with
# flow/common/routed_eco.tcl): port drivers sized in place, electrical, setup
# and hold repair, antenna rounds and fill, each routing only the nets that it
# changed. The clock tree stays release 1.1's. The whole route of run r25
# ended at -0.679 ns of setup and -0.059 ns of hold (fast, into a state bank's
# data pins), since it routes again the nets whose timing release 1.1's routed
# ECO had closed.
$(RESET_STAMPS)/repair.done: $(RESET_STAMPS)/repair.sum
	@echo "reset: timing closure on the routed slice"
	rm -f $(RESET_RESULTS)/6_1_fill.odb $(RESET_RESULTS)/eco_2_route.odb
	cp $(RESET_RESULTS)/5_3_fillcell.odb $(RESET_RESULTS)/6_1_fill.odb
	cp $(RESET_RESULTS)/eco_0_start.sdc $(RESET_RESULTS)/6_1_fill.sdc
	$(RESET_ORFS) run RUN_SCRIPT=$(RESET_DIR)/eco_reset_repair.tcl RUN_LOG_NAME_STEM=eco_2_repair
	test -s $(RESET_RESULTS)/6_1_fill.odb
	cp $(RESET_RESULTS)/6_1_fill.odb $(RESET_RESULTS)/eco_2_route.odb
	touch $@

# Checks, fill of the sites that removed gates left, the final database and
# its GDS with the bank merged
$(RESET_STAMPS)/final.done: $(RESET_STAMPS)/final.sum
	@echo "reset: checks and final database"
	cp $(RESET_RESULTS)/eco_0_start.sdc $(RESET_RESULTS)/6_1_fill.sdc
	$(RESET_ORFS) run RUN_SCRIPT=$(RESET_SCRIPTS)/eco_stop_repair.tcl RUN_LOG_NAME_STEM=eco_3_repair
	test -s $(RESET_RESULTS)/6_final.odb
	touch $@

$(RESET_STAMPS)/gds.done: $(RESET_STAMPS)/gds.sum
	@echo "reset: GDS"
	rm -f $(RESET_RESULTS)/6_final.gds
	cp $(RESET_RESULTS)/eco_0_start.sdc $(RESET_RESULTS)/6_final.sdc
	$(RESET_ORFS) do-gds
	test -s $(RESET_RESULTS)/6_final.gds
	touch $@

# Hand-off views, one corner in each session, at the kit's max and min RC for
# the slow and fast corners as release 1.1's slice views
RESET_VIEWS = $(RESET_ABSTRACT)/epd_slice.lef $(foreach corner,slow typ fast,$(RESET_ABSTRACT)/epd_slice_$(corner).lib)
$(RESET_STAMPS)/views.done: $(RESET_STAMPS)/views.sum
	@echo "reset: hand-off views"
	mkdir -p $(RESET_ABSTRACT)
	EPD_ODB=$(RESET_RESULTS)/6_final.odb EPD_LIBS="$(SLICE_LIBS_typ)" EPD_LEF=$(RESET_ABSTRACT)/epd_slice.lef \
	  openroad -no_init -no_splash -exit $(COMMON)/abstract.tcl > $(RESET_ABSTRACT)/epd_slice_lef.log 2>&1
	test -s $(RESET_ABSTRACT)/epd_slice.lef
	for corner in slow typ fast; do \
	  factor=$$(case $$corner in slow) echo $(SLICE_RC_slow);; typ) echo $(SLICE_RC_typ);; fast) echo $(SLICE_RC_fast);; esac); \
	  libs=$$(case $$corner in slow) echo "$(SLICE_LIBS_slow)";; typ) echo "$(SLICE_LIBS_typ)";; fast) echo "$(SLICE_LIBS_fast)";; esac); \
	  EPD_ODB=$(RESET_RESULTS)/6_final.odb EPD_LIBS="$$libs" EPD_SDC=$(RESET_ROOT)/constraints/epd_slice.func.sdc \
	    EPD_CORNER=$$corner EPD_LIB=$(RESET_ABSTRACT)/epd_slice_$$corner.lib EPD_SPEF=$(RESET_ABSTRACT)/epd_slice_$$corner.spef \
	    EPD_RC_FACTOR=$$factor EPD_RCX_RULES=$(SLICE_RCX_RULES) \
	    openroad -no_init -no_splash -exit $(COMMON)/abstract.tcl > $(RESET_ABSTRACT)/epd_slice_$$corner.log 2>&1 || exit 1; \
	  test -s $(RESET_ABSTRACT)/epd_slice_$$corner.lib || exit 1; \
	done
	cp $(RESET_RESULTS)/6_final.v $(RESET_ABSTRACT)/epd_slice.v
	cp $(RESET_ROOT)/constraints/epd_slice.func.sdc $(RESET_ROOT)/constraints/epd_slice.shift.sdc $(RESET_ABSTRACT)/
	touch $@

# Copy the views into views/epd_slice_reset, where the top's ECO and sign-off
# read them, and the reset slice's sign-off compares them with the ones built
RESET_COMMITTED_VIEWS := $(RESET_ROOT)/views/epd_slice_reset
reset-views-commit: $(RESET_STAMPS)/views.done
	mkdir -p $(RESET_COMMITTED_VIEWS)
	rm -f $(addprefix $(RESET_COMMITTED_VIEWS)/,$(notdir $(RESET_VIEWS)))
	cp $(RESET_VIEWS) $(RESET_COMMITTED_VIEWS)/
