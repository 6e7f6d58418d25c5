# Partial-update engine

PYTHON_TEST ?= python3
SIGNOFF_OUT := build/signoff_ci
LEVELS := epd_slice epd_engine
SLICE_PLACED := build/flow/epd_slice/results/ihp-sg13g2/epd_slice/base/3_place.odb
TOP_PLACED := build/flow/epd_engine/results/ihp-sg13g2/epd_engine/base/3_6_place_repair_timing.odb

.PHONY: eco-rtl eco release-1.1 ci model-tests assertions lanes bench coverage mutants mutants-slice mutants-top flow-placed early checks signoff release views help

help:
	@echo "ci            the checks that CI runs on every landing"
	@echo "model-tests   tests of the reference model"
	@echo "assertions    the bench runs in Verilator with the RTL's assertions on"
	@echo "lanes         the bench runs of the engine at 5 lanes"
	@echo "bench         signoff lock, design and bench at both levels"
	@echo "coverage      signoff line and branch coverage at both levels"
	@echo "mutants       signoff mutants at both levels (mutants-slice, mutants-top)"
	@echo "flow-placed   both levels through placement, with the floorplan checks"
	@echo "early         signoff --early on both placed levels"
	@echo "checks        the project's own checks on the latest databases"
	@echo "eco-rtl       the patched RTL and bench of release 1.2 in $(ECO_SRC)"
	@echo "eco           release 1.2's stop command as an ECO on the routed top, with its views"
	@echo "views         both levels and the ECO to GDS, with the hand-off views of each"
	@echo "signoff       both levels and the ECO to GDS, then signoff of each and the project's checks"
	@echo "release       release 1.2 from an empty build, with release runs of the slice and the ECO"
	@echo "release-1.1   release 1.1 alone, with release runs of the slice and the top"

ci: model-tests assertions lanes lanes-eco xcheck-eco bench bench-eco coverage coverage-eco mutants mutants-eco flow-placed early

# Release 1.2 stop command: the frozen RTL and bench of release 1.1 with the
# ECO's patches, in a copy under build/. The patches are applied in the order
# listed, and a listed patch that is missing stops the target.
ECO_SRC ?= build/eco/src
ECO_PATCHES ?= eco/stop_rtl.patch eco/stop_tb.patch eco/mend_rtl.patch eco/mend_tb.patch eco/reset_rtl.patch

eco-rtl:
	@echo "make: patched RTL and bench in $(ECO_SRC) from $(ECO_PATCHES)"
	@for patch in $(ECO_PATCHES); do \
	  test -f $$patch || { echo "make: $$patch does not exist"; exit 1; }; \
	done
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	cd $(ECO_SRC) && for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/$$patch || exit 1; done

# Reference model
model-tests:
	@echo "make: model tests"
	$(PYTHON_TEST) -m pytest -q tests

# Testbench with the RTL's own assertions on, which the sign-off build leaves out
assertions:
	@echo "make: bench runs with RTL assertions"
	$(MAKE) -f tb/bench.mk bench BENCH_DIR=build/bench_assert

# Testbench runs of the whole engine at 5 lanes
lanes:
	@echo "make: bench runs at 5 lanes"
	$(MAKE) -f tb/lanes.mk lanes LANES=5

# Release 1.2 stop runs at 5 lanes, on the patched copy
lanes-eco: eco-rtl
	@echo "make: release 1.2 stop runs at 5 lanes"
	$(MAKE) -f eco/bench.mk eco-lanes ECO_LANES=5

# Release 1.2 four-state reset check of the patched RTL, in every reset
# order, at 10 and 5 lanes (eco/bench.mk), since the bench is two-state
xcheck-eco: eco-rtl
	@echo "make: release 1.2 four-state reset check of the RTL"
	$(MAKE) -f eco/bench.mk eco-xcheck ECO_XCHECK_LANES=10
	$(MAKE) -f eco/bench.mk eco-xcheck ECO_XCHECK_LANES=5

# Testbench and mutants through the sign-off command, one output folder each
bench:
	@for level in $(LEVELS); do \
	  echo "make: signoff lock, design and bench of $$level"; \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$$level.bench || exit 1; \
	done

coverage:
	@for level in $(LEVELS); do \
	  echo "make: signoff coverage of $$level"; \
	  signoff run signoff/$$level.toml --only coverage --out $(SIGNOFF_OUT)/$$level.coverage || exit 1; \
	done

# The same checks on the release 1.2 configuration, which reads the patched copy
.PHONY: lanes-eco xcheck-eco bench-eco coverage-eco mutants-eco

bench-eco: eco-rtl
	@echo "make: signoff lock, design and bench of epd_engine_stop"
	signoff run signoff/epd_engine_stop.toml --only lock,design,bench --out $(SIGNOFF_OUT)/epd_engine_stop.bench

coverage-eco: eco-rtl
	@echo "make: signoff coverage of epd_engine_stop"
	signoff run signoff/epd_engine_stop.toml --only coverage --out $(SIGNOFF_OUT)/epd_engine_stop.coverage

# Both levels. The top's check took up to 44 GB in each of its two proof
# steps until the lane's waveform select was narrowed (doc/verification.rst,
# Mutant check); it now takes about 6 minutes in little memory.
mutants: mutants-slice mutants-top

mutants-slice:
	@echo "make: signoff mutants of epd_slice"
	signoff run signoff/epd_slice.toml --only mutants --out $(SIGNOFF_OUT)/epd_slice.mutants

mutants-top:
	@echo "make: signoff mutants of epd_engine"
	signoff run signoff/epd_engine.toml --only mutants --out $(SIGNOFF_OUT)/epd_engine.mutants

mutants-eco: eco-rtl
	@echo "make: signoff mutants of epd_engine_stop"
	signoff run signoff/epd_engine_stop.toml --only mutants --out $(SIGNOFF_OUT)/epd_engine_stop.mutants

# Both levels through placement, held to the floorplan and scan targets. The
# top reads the routed slice's committed views, so it needs no slice build.
flow-placed:
	$(MAKE) -C flow slice-place slice-check
	EPD_ODB=$(SLICE_PLACED) openroad -no_init -no_splash -exit flow/common/check_supply.tcl
	$(MAKE) -C flow top-place top-check
	EPD_ODB=$(TOP_PLACED) openroad -no_init -no_splash -exit flow/common/check_supply.tcl

# Constraints of the placed levels against the limits
early:
	$(MAKE) -C flow slice-early top-early

# The project's own checks
checks:
	$(MAKE) -f scripts/checks.mk checks

# Both levels to GDS with their hand-off views (GDS, LEF, Liberty per corner,
# netlists with and without physical cells, SPEF per corner, SDC per mode)
# The slice's LEF and Liberty are copied into views/ before the top is built
# on them, and the top's after it; git diff then shows what changed.
RUN ?= dev
views:
	$(MAKE) -C flow slice-views slice-views-commit
	$(MAKE) -C flow top-final top-views top-views-commit
	$(MAKE) eco
	python3 scripts/manifest.py --run $(RUN)

# Release 1.2: the slice's reset ECO on release 1.1's routed slice
# (flow/epd_slice/eco_reset.mk), then the patched RTL synthesized and patched
# into release 1.1's routed top on that slice's views
# (flow/epd_engine/eco_stop.mk), each with its views
eco: eco-rtl
	$(MAKE) -C flow reset-final reset-views reset-views-commit
	$(MAKE) -C flow eco-final eco-views eco-views-commit

# The whole sign-off: the slice first, since the top's check of its levels
# needs the slice's own passing run. The slice's sign-off runs while the top
# is built on its views, and the top's once both are done; then the ECO is
# built on the top and signed off with its own configuration. Every run and
# check goes to its end, each verdict is printed, and make fails if a run
# ends SIGNOFF FAIL or ERROR or a check fails.
# The slice runs on 2 cores: at 8 its rtl check's Yosys step was killed for
# memory beside the run's other steps (run r13).
SIGNOFF_FLAGS ?= --record
SIGNOFF_TOP ?= 1
signoff: eco-rtl
	@echo "make: signoff started $$(date -u '+%F %T')"
	$(MAKE) -C flow slice-views slice-views-commit
	mkdir -p build/signoff
	rm -f build/signoff/*.status
	{ signoff run signoff/epd_slice.toml -j 2 $(SIGNOFF_FLAGS) --out build/signoff/epd_slice \
	    > build/signoff/epd_slice.log 2>&1; echo $$? > build/signoff/epd_slice.status; } & \
	$(MAKE) -C flow top-final top-views top-views-commit; status=$$?; \
	if [ $$status -eq 0 ]; then $(MAKE) -C flow reset-final reset-views reset-views-commit; status=$$?; fi; \
	wait; tail -n 3 build/signoff/epd_slice.log; exit $$status
	{ signoff run signoff/epd_slice_reset.toml -j 2 $(SIGNOFF_FLAGS) --out build/signoff/epd_slice_reset \
	    > build/signoff/epd_slice_reset.log 2>&1; echo $$? > build/signoff/epd_slice_reset.status; } & \
	$(MAKE) -C flow eco-final eco-views eco-views-commit; status=$$?; \
	wait; tail -n 3 build/signoff/epd_slice_reset.log; exit $$status
	python3 scripts/manifest.py --run $(RUN)
	if [ "$(SIGNOFF_TOP)" = 1 ]; then \
	  { signoff run signoff/epd_engine.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/epd_engine; \
	    echo $$? > build/signoff/epd_engine.status; } 2>&1 | tee build/signoff/epd_engine.log; \
	fi
	{ signoff run signoff/epd_engine_stop.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/epd_engine_stop; \
	  echo $$? > build/signoff/epd_engine_stop.status; } 2>&1 | tee build/signoff/epd_engine_stop.log
	if [ "$(SIGNOFF_TOP)" = 1 ]; then \
	  { $(MAKE) -f scripts/checks.mk checks; echo $$? > build/signoff/checks.status; } 2>&1 | tee build/signoff/checks.log; \
	fi
	{ $(MAKE) -f scripts/checks.mk checks-eco; echo $$? > build/signoff/checks-eco.status; } 2>&1 | tee build/signoff/checks-eco.log
	@echo "make: signoff ended $$(date -u '+%F %T')"
	@python3 scripts/verdicts.py build/signoff $(if $(filter 1,$(SIGNOFF_TOP)),epd_slice epd_engine epd_slice_reset epd_engine_stop checks checks-eco,epd_slice epd_slice_reset epd_engine_stop checks-eco)

# Release 1.2 from a clean checkout with an empty build/: release 1.1's
# slice and top rebuilt, the ECO built on that top, release runs of the
# slice, the top and the ECO's configuration in place of the recorded ones
# (signoff refuses --release with --record), the project's checks on both
# tops (the ECO's clock comparison reads the base top's clock report) and the
# hand-off views. The base top's dateless checksums must equal release 1.1's
# manifest.
release:
	$(MAKE) signoff RUN=$(RUN) SIGNOFF_FLAGS=--release
	python3 scripts/manifest.py --run $(RUN) --check-base views/manifest_1.1.tsv
	@echo "make: release 1.2 passed"

# Release 1.1 alone: the frozen RTL and flow, without the ECO
release-1.1:
	$(MAKE) -C flow slice-views slice-views-commit
	mkdir -p build/signoff
	{ signoff run signoff/epd_slice.toml -j 2 --release --out build/signoff/epd_slice \
	    > build/signoff/epd_slice.log 2>&1; echo $$? > build/signoff/epd_slice.status; } & \
	$(MAKE) -C flow top-final top-views top-views-commit; status=$$?; wait; \
	tail -n 3 build/signoff/epd_slice.log; exit $$status
	{ signoff run signoff/epd_engine.toml -j 8 --release --out build/signoff/epd_engine; \
	  echo $$? > build/signoff/epd_engine.status; } 2>&1 | tee build/signoff/epd_engine.log
	{ $(MAKE) -f scripts/checks.mk checks; echo $$? > build/signoff/checks.status; } 2>&1 | tee build/signoff/checks.log
	@python3 scripts/verdicts.py build/signoff epd_slice epd_engine checks
