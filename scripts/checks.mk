# Project checks beside signoff

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_MK := $(lastword $(MAKEFILE_LIST))
CHECKS_OUT := $(CHECKS_ROOT)/build/scripts
FLOW_RESULTS = $(CHECKS_ROOT)/build/flow/$(1)/results/ihp-sg13g2/$(1)/base
PYTHON ?= python3

# Stage preset for a run before sign-off, for instance STAGE=3_place
ifneq ($(STAGE),)
SLICE_ODB ?= $(call FLOW_RESULTS,epd_slice)/$(STAGE).odb
TOP_ODB ?= $(call FLOW_RESULTS,epd_engine)/$(STAGE).odb
TOP_LAYOUT ?= $(TOP_ODB)
SLICE_NETLIST ?= $(call FLOW_RESULTS,epd_slice)/1_2_yosys.v
TOP_NETLIST ?= $(call FLOW_RESULTS,epd_engine)/1_2_yosys.v
PARASITICS ?= 0
endif

# Inputs, empty for the final views of each script
SLICE_ODB ?=
TOP_ODB ?=
TOP_LAYOUT ?=
SLICE_NETLIST ?=
TOP_NETLIST ?=
SLICE_SYNTH_NETLIST ?=
TOP_SYNTH_NETLIST ?=
SLICE_REPORT ?=
TOP_REPORT ?=
SLICE_PARASITICS ?=
TOP_PARASITICS ?=
LANE_RTL ?=
PARASITICS ?= 1

option = $(if $(2),$(1) $(2))

# Run a check and make sure that it ends with its own verdict.
# A crash or a kill leaves no verdict line, so the guard prints the failure instead.
guard = mkdir -p $(CHECKS_OUT); \
  { $(1); echo $$? > $(CHECKS_OUT)/$@.status; } 2>&1 | tee $(CHECKS_OUT)/$@.log; \
  status=$$(cat $(CHECKS_OUT)/$@.status); \
  if ! tail -n 1 $(CHECKS_OUT)/$@.log | grep -q "^PASS $@$$\|^FAIL $@: "; then \
    echo "FAIL $@: stopped with status $$status before its verdict"; status=1; \
  elif tail -n 1 $(CHECKS_OUT)/$@.log | grep -q "^PASS" && [ $$status -ne 0 ]; then \
    echo "FAIL $@: passed but exited with status $$status"; \
  fi; \
  exit $$status

CHECKS := flat_timing clock_report hold_buffers exceptions utilization tm2_spacing antenna_strict ir_split xcheck_reset scan_shift rtl_equiv
.PHONY: checks $(CHECKS)

checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MK) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL checks:$$failed"; exit 1; fi; \
	echo "PASS checks"

# Flat timing and clocks, one sta session per mode and corner
flat_timing clock_report:
	@$(call guard,cd $(CHECKS_ROOT) && FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_SLICE_NETLIST=$(SLICE_NETLIST) \
	  FLAT_TOP_PARASITICS=$(TOP_PARASITICS) FLAT_SLICE_PARASITICS=$(SLICE_PARASITICS) \
	  FLAT_PARASITICS=$(PARASITICS) FLAT_OUT=$(CHECKS_OUT) sta -no_init -no_splash -exit scripts/$@.tcl)

# Layout figures from the databases
hold_buffers utilization:
	@$(call guard,cd $(CHECKS_ROOT) && openroad -python -exit scripts/$@.py $(call option,--slice,$(SLICE_ODB)) $(call option,--top,$(TOP_ODB)))

tm2_spacing:
	@$(call guard,cd $(CHECKS_ROOT) && $(if $(filter %.gds %.gds.gz,$(TOP_LAYOUT)),$(PYTHON),openroad -python -exit) scripts/tm2_spacing.py $(TOP_LAYOUT))

# Antenna ratios across the slice boundary in the top's GDS, by the kit's
# deck in a stricter form (scripts/antenna_strict.py)
TOP_GDS ?=
ANTENNA_THREADS ?=
antenna_strict:
	@$(call guard,cd $(CHECKS_ROOT) && $(PYTHON) scripts/antenna_strict.py --out $(CHECKS_OUT)/$@ \
	  $(call option,--threads,$(ANTENNA_THREADS)) $(TOP_GDS))

ir_split:
	@$(call guard,cd $(CHECKS_ROOT) && $(PYTHON) scripts/ir_split.py $(call option,--slice,$(SLICE_REPORT)) $(call option,--top,$(TOP_REPORT)))

# Gate-level simulations
xcheck_reset:
	@$(call guard,cd $(CHECKS_ROOT) && $(PYTHON) scripts/xcheck_reset.py --out $(CHECKS_OUT)/$@ \
	  $(call option,--slice,$(SLICE_SYNTH_NETLIST)) $(call option,--top,$(TOP_SYNTH_NETLIST)))

# The same reset simulation on the final netlists, run on the ECO
xcheck_reset_final:
	@$(call guard,cd $(CHECKS_ROOT) && $(PYTHON) scripts/xcheck_reset.py --name $@ --out $(CHECKS_OUT)/$@ \
	  --slice $(or $(SLICE_NETLIST),build/signoff/epd_slice/layout/final.v) \
	  --top $(or $(TOP_NETLIST),build/signoff/epd_engine/layout/final.v))

scan_shift:
	@$(call guard,cd $(CHECKS_ROOT) && $(PYTHON) scripts/scan_shift.py --out $(CHECKS_OUT)/$@ \
	  $(call option,--slice,$(SLICE_NETLIST)) $(call option,--top,$(TOP_NETLIST)))

# Timing exceptions of the routed top and the endpoints under each
exceptions:
	@$(call guard,cd $(CHECKS_ROOT) && EXCEPTIONS_ODB=$(TOP_ODB) EXCEPTIONS_OUT=$(CHECKS_OUT)/$@ openroad -no_init -no_splash -threads 2 -exit scripts/exceptions.tcl)

# The lane's RTL against the frozen RTL of 065da8d, from git (doc/checks.rst)
rtl_equiv:
	@$(call guard,cd $(CHECKS_ROOT) && $(PYTHON) scripts/rtl_equiv.py --file rtl/pixel_lane.sv --module pixel_lane --commit 065da8d \
	  $(call option,--revised,$(LANE_RTL)))

# Stop command ECO of release 1.2
# The slices are the slice's reset ECO (flow/epd_slice/eco_reset.mk) and its sign-off run.
ECO_RESULTS := $(CHECKS_ROOT)/build/eco/flow/epd_engine/results/ihp-sg13g2/epd_engine/base
ECO_SIGNOFF := $(CHECKS_ROOT)/build/signoff/epd_engine_stop
ECO_OUT ?= $(CHECKS_ROOT)/build/scripts_eco
ECO_TOP_NETLIST ?= $(ECO_SIGNOFF)/layout/final.v
ECO_TOP_PARASITICS ?= $(ECO_SIGNOFF)/parasitics
ECO_TOP_SYNTH_NETLIST ?= $(ECO_RESULTS)/1_2_yosys.v
ECO_TOP_ODB ?= $(ECO_RESULTS)/6_final.odb
ECO_TOP_GDS ?= $(ECO_RESULTS)/6_final.gds
ECO_TOP_REPORT ?= $(ECO_SIGNOFF)/report.json
ECO_LANE_RTL ?= $(CHECKS_ROOT)/build/eco/src/rtl/pixel_lane.sv
ECO_SLICE_RESULTS := $(CHECKS_ROOT)/build/eco/flow/epd_slice/results/ihp-sg13g2/epd_slice/base
ECO_SLICE_SIGNOFF := $(CHECKS_ROOT)/build/signoff/epd_slice_reset
ECO_SLICE_ODB ?= $(ECO_SLICE_RESULTS)/6_final.odb
ECO_SLICE_NETLIST ?= $(ECO_SLICE_SIGNOFF)/layout/final.v
ECO_SLICE_SYNTH_NETLIST ?= $(ECO_SLICE_RESULTS)/1_2_yosys.v
ECO_SLICE_PARASITICS ?= $(ECO_SLICE_SIGNOFF)/parasitics
ECO_SLICE_REPORT ?= $(ECO_SLICE_SIGNOFF)/report.json
BASE_CLOCKS ?= $(CHECKS_ROOT)/build/scripts/clock_report

ECO_CHECKS := $(CHECKS) xcheck_reset_final clock_compare
ECO_SETTINGS = CHECKS_OUT=$(ECO_OUT) TOP_NETLIST=$(ECO_TOP_NETLIST) TOP_PARASITICS=$(ECO_TOP_PARASITICS) \
  TOP_SYNTH_NETLIST=$(ECO_TOP_SYNTH_NETLIST) TOP_ODB=$(ECO_TOP_ODB) TOP_LAYOUT=$(ECO_TOP_ODB) TOP_GDS=$(ECO_TOP_GDS) \
  TOP_REPORT=$(ECO_TOP_REPORT) LANE_RTL=$(ECO_LANE_RTL) SLICE_ODB=$(ECO_SLICE_ODB) SLICE_NETLIST=$(ECO_SLICE_NETLIST) \
  SLICE_SYNTH_NETLIST=$(ECO_SLICE_SYNTH_NETLIST) SLICE_PARASITICS=$(ECO_SLICE_PARASITICS) SLICE_REPORT=$(ECO_SLICE_REPORT)
.PHONY: checks-eco xcheck_reset_final clock_compare

checks-eco:
	@failed=""; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MK) $(ECO_SETTINGS) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL checks-eco:$$failed"; exit 1; fi; \
	echo "PASS checks-eco"

# Slice clock pins and trunk arms of this clock report against release 1.1's
clock_compare:
	@$(call guard,cd $(CHECKS_ROOT) && $(PYTHON) scripts/clock_compare.py --before $(BASE_CLOCKS) --after $(CHECKS_OUT)/clock_report)
