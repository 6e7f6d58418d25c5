# Engine testbench in Verilator

BENCH_DIR     ?= build/tb
BENCH_JOBS    ?= 3
BENCH_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_BINARY  := $(BENCH_DIR)/obj/Vepd_tb
BENCH_RTL     ?= $(wildcard rtl/*.sv)
BENCH_FLAGS   ?=
BENCH_PLUSARGS ?=

BENCH_SOURCES := \
  $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(BENCH_SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $(BENCH_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(BENCH_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(wildcard tb/models/*.sv) \
  $(BENCH_RTL) \
  tb/epd_tb.sv

# One run per entry; commas separate the plusargs of a run
BENCH_RUNS ?= \
  test=workload,pclk_ns=40 \
  test=strobes,pclk_ns=40 \
  test=rects,pclk_ns=40 \
  test=apb,pclk_ns=40 \
  test=resets,pclk_ns=40 \
  test=registers,pclk_ns=40 \
  test=update,pclk_ns=37.3 \
  test=reset_traffic,pclk_ns=37.3 \
  test=cdc_reset,seed=1,pclk_ns=37.3 \
  test=cdc_reset,seed=2,pclk_ns=40 \
  test=cdc_reset,seed=3,pclk_ns=41.7 \
  test=cdc_reset,seed=4,pclk_ns=38.9

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --assert -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL $(BENCH_FLAGS) --top-module epd_tb --Mdir $(BENCH_DIR)/obj -o Vepd_tb \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || { tail -40 $(BENCH_DIR)/build.log; exit 1; }
	@echo "bench: built $(BENCH_BINARY)"

# Print one verdict per run and fail if any run fails; the simulator's own report after $finish is not the verdict
bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=10 $(BENCH_PLUSARGS)"; \
	  log=$(BENCH_DIR)/$$(echo $$run | tr ',=' '_-').log; \
	  start=$$(date +%s.%N); \
	  timeout 120 $(BENCH_BINARY) $$args > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(sed '/^- .*Verilog \$$finish/,$$d' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf "%-40s %s  %5.1f s  %s\n" "$$run" $$verdict $$seconds "$$(grep -m1 'BENCH FAIL' $$log)"; \
	  grep -h "^FIGURE" $$log || true; \
	done; \
	echo "bench: $$failed failing runs"; \
	test $$failed -eq 0
