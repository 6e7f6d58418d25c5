# Physical flow

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW := $(ROOT)/flow
COMMON := $(FLOW)/common
BUILD := $(ROOT)/build
PYTHON ?= python3
PLATFORM := ihp-sg13g2
export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)

# Keep to the team's share of the machine
NUM_CORES ?= 6

# Tool versions count as stage inputs
TOOL_VERSIONS = --text "$$(yosys -V)" --text "$$(openroad -version 2>/dev/null | tail -1)"

# Run ORFS steps of one block: $(call orfs,BLOCK,STEPS)
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW)/$(1)/config.mk \
  WORK_HOME=$(BUILD)/flow/$(1) NUM_CORES=$(NUM_CORES) $(2)

.PHONY: help FORCE
help:
	@echo "slice-synth slice-floorplan slice-gpl slice-place slice-timing slice-abstract slice-abstract-cts slice-check slice-early slice-runtimes"
	@echo "slice-cts slice-grt slice-route slice-final slice-views slice-views-commit slice-clock"

FORCE:

include $(FLOW)/epd_slice/block.mk
-include $(FLOW)/epd_engine/block.mk
include $(FLOW)/rc/rc.mk
-include $(FLOW)/epd_slice/eco_reset.mk
-include $(FLOW)/epd_engine/eco_stop.mk
