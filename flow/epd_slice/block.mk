# epd_slice targets

SLICE_CONFIG := $(FLOW)/epd_slice
SLICE_WORK := $(BUILD)/flow/epd_slice
SLICE_RESULTS := $(SLICE_WORK)/results/$(PLATFORM)/epd_slice/base
SLICE_REPORTS := $(SLICE_WORK)/reports/$(PLATFORM)/epd_slice/base
SLICE_LOGS := $(SLICE_WORK)/logs/$(PLATFORM)/epd_slice/base
SLICE_STAMPS := $(SLICE_WORK)/stamps
SLICE_ABSTRACT := $(SLICE_WORK)/abstract
SLICE_OUTLINE := $(SLICE_WORK)/epd_slice.outline.mk
SLICE_JSON := $(ROOT)/designs/epd_slice.json
SLICE_SDC := $(ROOT)/constraints/epd_slice.func.sdc
SLICE_TARGETS := $(SLICE_CONFIG)/floorplan_targets.json
SLICE_RTL = $(addprefix $(ROOT)/,$(shell $(PYTHON) $(COMMON)/design_files.py $(SLICE_JSON)))

SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLICE_SRAM := $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist
SLICE_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SLICE_SRAM)_slow_1p08V_125C.lib
SLICE_LIBS_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SLICE_SRAM)_typ_1p20V_25C.lib
SLICE_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SLICE_SRAM)_fast_1p32V_m55C.lib

.PHONY: slice-synth slice-floorplan slice-gpl slice-place slice-timing slice-abstract slice-abstract-cts slice-check slice-early slice-runtimes \
  slice-cts slice-grt slice-route slice-final slice-views slice-views-commit slice-clock
slice-synth: $(SLICE_OUTLINE)
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-gpl: $(SLICE_RESULTS)/3_3_place_gp.odb
slice-place: $(SLICE_REPORTS)/3_timing_slow.rpt
slice-timing: $(SLICE_REPORTS)/3_timing_slow.rpt
slice-cts: $(SLICE_RESULTS)/4_cts.odb $(foreach corner,slow fast,$(SLICE_REPORTS)/clock_4_cts_$(corner).rpt)
slice-grt: $(SLICE_RESULTS)/5_1_grt.odb
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-final: $(SLICE_RESULTS)/6_final.gds
slice-clock: $(foreach corner,slow typ fast,$(SLICE_REPORTS)/clock_6_final_$(corner).rpt)

# Views come from the routed slice once it exists, else from the placed one,
# which lets the top start early. slice-views routes first.
SLICE_VIEW_STAGE := $(if $(wildcard $(SLICE_RESULTS)/6_final.odb),6_final,3_place)
SLICE_VIEWS := $(SLICE_ABSTRACT)/epd_slice.lef $(foreach corner,slow typ fast,$(SLICE_ABSTRACT)/epd_slice_$(corner).lib)
SLICE_ROUTED_VIEWS := $(SLICE_VIEWS) $(foreach corner,slow typ fast,$(SLICE_ABSTRACT)/epd_slice_$(corner).spef) \
  $(SLICE_ABSTRACT)/epd_slice.v $(SLICE_ABSTRACT)/epd_slice.physical.v \
  $(foreach mode,func shift,$(SLICE_ABSTRACT)/epd_slice.$(mode).sdc)
slice-abstract: $(SLICE_VIEWS)

# Views of the slice with its clock tree built, from which the top is
# implemented, so that the top can start before the slice is routed
SLICE_CTS_ABSTRACT := $(SLICE_WORK)/abstract_cts
SLICE_CTS_VIEWS := $(SLICE_CTS_ABSTRACT)/epd_slice.lef $(foreach corner,slow typ fast,$(SLICE_CTS_ABSTRACT)/epd_slice_$(corner).lib)
slice-abstract-cts: $(SLICE_CTS_VIEWS)
slice-views: $(SLICE_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory -f $(FLOW)/Makefile $(SLICE_ROUTED_VIEWS)

# Copy the routed slice's LEF and Liberty into views/, where the top's flow
# and sign-off read them, and sign-off compares them with the ones just built
SLICE_COMMITTED_VIEWS := $(ROOT)/views/epd_slice
slice-views-commit: slice-views
	mkdir -p $(SLICE_COMMITTED_VIEWS)
	cp $(SLICE_VIEWS) $(SLICE_COMMITTED_VIEWS)/

# CI runs global placement on two threads
slice-gpl: NUM_CORES = 2

# Stage stamps, each holding the one before it
$(SLICE_STAMPS)/synth.sha256: FORCE
	$(PYTHON) $(COMMON)/stamp.py $@ $(TOOL_VERSIONS) $(SLICE_RTL) $(SLICE_JSON) $(SLICE_SDC) \
	  $(SLICE_CONFIG)/config.mk $(COMMON)/design_files.py

$(SLICE_STAMPS)/floorplan.sha256: $(SLICE_STAMPS)/synth.sha256 FORCE
	$(PYTHON) $(COMMON)/stamp.py $@ $< $(SLICE_TARGETS) $(COMMON)/targets.py $(COMMON)/tracks.tcl \
	  $(COMMON)/fastroute.tcl $(COMMON)/layer_rc.tcl $(addprefix $(SLICE_CONFIG)/,outline.tcl geometry.tcl floorplan.tcl scan.tcl pdn.tcl)

$(SLICE_STAMPS)/place.sha256: $(SLICE_STAMPS)/floorplan.sha256 FORCE
	$(PYTHON) $(COMMON)/stamp.py $@ $< $(SLICE_CONFIG)/pins.tcl $(COMMON)/connect_supplies.tcl $(SLICE_CONFIG)/scan_stitch.tcl \
	  $(SLICE_CONFIG)/scan_enable.tcl $(COMMON)/serpentine.tcl

$(SLICE_STAMPS)/timing.sha256: $(SLICE_STAMPS)/place.sha256 FORCE
	$(PYTHON) $(COMMON)/stamp.py $@ $< $(COMMON)/report_timing.tcl

$(SLICE_STAMPS)/cts.sha256: $(SLICE_STAMPS)/place.sha256 FORCE
	$(PYTHON) $(COMMON)/stamp.py $@ $< $(SLICE_CONFIG)/backend.mk $(SLICE_CONFIG)/clock.tcl

$(SLICE_STAMPS)/route.sha256: $(SLICE_STAMPS)/cts.sha256 FORCE
	$(PYTHON) $(COMMON)/stamp.py $@ $< $(SLICE_CONFIG)/route.mk $(SLICE_CONFIG)/route_layers.tcl \
	  $(SLICE_CONFIG)/antennas.tcl $(SLICE_CONFIG)/route_timing.tcl

$(SLICE_STAMPS)/eco.sha256: $(SLICE_STAMPS)/route.sha256 FORCE
	$(PYTHON) $(COMMON)/stamp.py $@ $< $(SLICE_CONFIG)/eco.tcl $(COMMON)/routed_eco.tcl $(COMMON)/timing_eco.tcl $(COMMON)/eco_extract.tcl

$(SLICE_STAMPS)/clock.sha256: FORCE
	$(PYTHON) $(COMMON)/stamp.py $@ $(COMMON)/clock_arrivals.tcl $(SLICE_SDC)

$(SLICE_STAMPS)/abstract.sha256: $(SLICE_STAMPS)/place.sha256 FORCE
	$(PYTHON) $(COMMON)/stamp.py $@ $< $(COMMON)/abstract.tcl --text $(SLICE_VIEW_STAGE) \
	  $(if $(filter 6_final,$(SLICE_VIEW_STAGE)),$(SLICE_STAMPS)/route.sha256)

# Synthesis
$(SLICE_RESULTS)/1_synth.odb: $(SLICE_STAMPS)/synth.sha256
	rm -f $(SLICE_RESULTS)/1_* $(SLICE_RESULTS)/clock_period.txt
	$(call orfs,epd_slice,do-yosys-canonicalize do-yosys do-1_synth)

# Outline from the synthesized area
$(SLICE_OUTLINE): $(SLICE_RESULTS)/1_synth.odb $(SLICE_STAMPS)/floorplan.sha256
	EPD_SYNTH_ODB=$< EPD_OUTLINE=$@ EPD_TARGETS=$(SLICE_TARGETS) EPD_COMMON_DIR=$(COMMON) \
	  EPD_BLOCK_DIR=$(SLICE_CONFIG) PLACE_SITE=CoreSite \
	  openroad -no_init -no_splash -exit $(SLICE_CONFIG)/outline.tcl 2>&1 | tee $(SLICE_WORK)/outline.log
	test -s $@

# Floorplan, banks, scan flops and grid
# The banks are placed by floorplan.tcl, so the macro placer step is only a copy.
$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_OUTLINE)
	rm -f $(SLICE_RESULTS)/2_* $(SLICE_RESULTS)/3_*
	$(call orfs,epd_slice,do-2_1_floorplan)
	cp $(SLICE_RESULTS)/2_1_floorplan.odb $(SLICE_RESULTS)/2_2_floorplan_macro.odb
	$(call orfs,epd_slice,do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

# Global placement, pins, and the placement with pins
$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_STAMPS)/place.sha256
	rm -f $(SLICE_RESULTS)/3_*
	$(call orfs,epd_slice,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# Repair and detailed placement
$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(call orfs,epd_slice,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# Slow-corner timing of the placed slice, against the committed SDC
$(SLICE_REPORTS)/3_timing_slow.rpt: $(SLICE_RESULTS)/3_place.odb $(SLICE_STAMPS)/timing.sha256
	EPD_ODB=$< EPD_LIBS="$(SLICE_LIBS_slow)" EPD_SDC=$(SLICE_SDC) EPD_REPORT=$@ \
	  openroad -no_init -no_splash -exit $(COMMON)/report_timing.tcl 2>&1 | tee $(SLICE_LOGS)/3_timing_slow.log
	test -s $@

# Clock tree, then repair with the budgets read again against it
$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(SLICE_STAMPS)/cts.sha256
	rm -f $(SLICE_RESULTS)/4_* $(SLICE_RESULTS)/5_* $(SLICE_RESULTS)/6_*
	$(call orfs,epd_slice,do-4_1_cts do-4_cts)

# Global route with repair and input diodes, then detailed route and fill
$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb $(SLICE_STAMPS)/route.sha256
	rm -f $(SLICE_RESULTS)/5_* $(SLICE_RESULTS)/6_*
	$(call orfs,epd_slice,do-5_1_grt)

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb
	$(call orfs,epd_slice,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Final database, DEF, netlist and GDS with the SRAMs merged, after the ECO
# on the routed database
$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/5_route.odb $(SLICE_STAMPS)/eco.sha256
	$(call orfs,epd_slice,do-6_1_fill do-6_1_fill.sdc)
	$(call orfs,epd_slice,run RUN_SCRIPT=$(SLICE_CONFIG)/eco.tcl RUN_LOG_NAME_STEM=6_1_eco)
	$(call orfs,epd_slice,do-6_final.sdc do-6_report)

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.odb
	$(call orfs,epd_slice,do-gds)

# Clock arrivals after the tree, and on the routed slice with the view SPEF
$(SLICE_REPORTS)/clock_4_cts_%.rpt: $(SLICE_RESULTS)/4_cts.odb $(SLICE_STAMPS)/clock.sha256
	EPD_ODB=$< EPD_LIBS="$(SLICE_LIBS_$*)" EPD_SDC=$(SLICE_SDC) EPD_CORNER=$* EPD_REPORT=$@ \
	  openroad -no_init -no_splash -exit $(COMMON)/clock_arrivals.tcl 2>&1 | tee $(SLICE_LOGS)/clock_4_cts_$*.log
	test -s $@

$(SLICE_REPORTS)/clock_6_final_%.rpt: $(SLICE_ABSTRACT)/epd_slice_%.lib $(SLICE_STAMPS)/clock.sha256
	EPD_ODB=$(SLICE_RESULTS)/6_final.odb EPD_SPEF=$(SLICE_ABSTRACT)/epd_slice_$*.spef EPD_LIBS="$(SLICE_LIBS_$*)" \
	  EPD_SDC=$(SLICE_SDC) EPD_CORNER=$* EPD_REPORT=$@ \
	  openroad -no_init -no_splash -exit $(COMMON)/clock_arrivals.tcl 2>&1 | tee $(SLICE_LOGS)/clock_6_final_$*.log
	test -s $@

# Abstract views, one corner in each session
# The routed views carry their own SPEF, at the kit's max and min RC for the
# slow and fast corners (12% off nominal).
SLICE_RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
SLICE_RC_slow := 1.12
SLICE_RC_typ := 1.0
SLICE_RC_fast := 0.88

$(SLICE_ABSTRACT)/epd_slice_%.lib: $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb $(SLICE_STAMPS)/abstract.sha256
	mkdir -p $(SLICE_ABSTRACT)
	EPD_ODB=$< EPD_LIBS="$(SLICE_LIBS_$*)" EPD_SDC=$(SLICE_SDC) EPD_CORNER=$* EPD_LIB=$@ \
	  $(if $(filter 6_final,$(SLICE_VIEW_STAGE)),EPD_SPEF=$(SLICE_ABSTRACT)/epd_slice_$*.spef EPD_RC_FACTOR=$(SLICE_RC_$*) EPD_RCX_RULES=$(SLICE_RCX_RULES)) \
	  openroad -no_init -no_splash -exit $(COMMON)/abstract.tcl 2>&1 | tee $(SLICE_ABSTRACT)/epd_slice_$*.log
	test -s $@

$(SLICE_ABSTRACT)/epd_slice_%.spef: $(SLICE_ABSTRACT)/epd_slice_%.lib
	test -s $@

$(SLICE_ABSTRACT)/epd_slice.lef: $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb $(SLICE_STAMPS)/abstract.sha256
	mkdir -p $(SLICE_ABSTRACT)
	EPD_ODB=$< EPD_LIBS="$(SLICE_LIBS_typ)" EPD_LEF=$@ \
	  openroad -no_init -no_splash -exit $(COMMON)/abstract.tcl 2>&1 | tee $(SLICE_ABSTRACT)/epd_slice_lef.log
	test -s $@

$(SLICE_CTS_ABSTRACT)/epd_slice_%.lib: $(SLICE_RESULTS)/4_cts.odb $(COMMON)/abstract.tcl
	mkdir -p $(SLICE_CTS_ABSTRACT)
	EPD_ODB=$< EPD_LIBS="$(SLICE_LIBS_$*)" EPD_SDC=$(SLICE_SDC) EPD_CORNER=$* EPD_LIB=$@ EPD_CLOCK_TREE=1 \
	  openroad -no_init -no_splash -exit $(COMMON)/abstract.tcl 2>&1 | tee $(SLICE_CTS_ABSTRACT)/epd_slice_$*.log
	test -s $@

$(SLICE_CTS_ABSTRACT)/epd_slice.lef: $(SLICE_RESULTS)/4_cts.odb $(COMMON)/abstract.tcl
	mkdir -p $(SLICE_CTS_ABSTRACT)
	EPD_ODB=$< EPD_LIBS="$(SLICE_LIBS_typ)" EPD_LEF=$@ \
	  openroad -no_init -no_splash -exit $(COMMON)/abstract.tcl 2>&1 | tee $(SLICE_CTS_ABSTRACT)/epd_slice_lef.log
	test -s $@

$(SLICE_ABSTRACT)/epd_slice.v: $(SLICE_RESULTS)/6_final.odb
	cp $(SLICE_RESULTS)/6_final.v $@

$(SLICE_ABSTRACT)/epd_slice.physical.v: $(SLICE_RESULTS)/6_final.odb
	EPD_ODB=$< EPD_LIBS="$(SLICE_LIBS_typ)" EPD_NETLIST=$@ \
	  openroad -no_init -no_splash -exit $(COMMON)/abstract.tcl 2>&1 | tee $(SLICE_ABSTRACT)/epd_slice_netlist.log
	test -s $@

$(SLICE_ABSTRACT)/epd_slice.%.sdc: $(ROOT)/constraints/epd_slice.%.sdc
	cp $< $@

# Floorplan check of the placed slice
slice-check: $(SLICE_RESULTS)/3_place.odb
	$(PYTHON) $(FLOW)/check_floorplan.py --odb $< --targets $(SLICE_TARGETS) --settings $(SLICE_CONFIG)/config.mk --chains 2

# Early sign-off of the placed slice
slice-early: $(SLICE_RESULTS)/3_place.odb
	cd $(ROOT) && signoff run signoff/epd_slice.toml --early $<

slice-runtimes:
	$(PYTHON) $(COMMON)/runtimes.py $(SLICE_LOGS)
