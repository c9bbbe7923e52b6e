# ============================================================================
# bench.mk : top-level testbench runs with Verilator
# ============================================================================

BENCH_BUILD   := $(BUILD)/bench
BENCH_THREADS := 3
BENCH_PERIOD  := 12.5
BENCH_RUNS    := workload latency random shapes noise templates core_reset fabric_reset ahb thresholds
BENCH_FILES   := tb/sky130_sram_1kbyte_1rw1r_8x1024_8.sv tb/bodrum_tb.sv
BENCH_DESIGN  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
                   2>/dev/null || echo rtl/*.sv)
BENCH_KIT     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_BINARY  := $(BENCH_BUILD)/obj/Vbodrum_tb
BENCH_CACHE   := $(if $(shell command -v ccache),OBJCACHE=ccache)

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

# The kit's cell models supply the clock gate cell that the RTL instantiates.
# One object per generated file lets ccache keep the sectors' objects when
# only the bench changes.
$(BENCH_BINARY): $(call stamps,$(BENCH_FILES) $(BENCH_DESIGN) design.json)
	mkdir -p $(BENCH_BUILD)
	CCACHE_DIR=$(abspath $(BENCH_BUILD))/ccache verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --top-module bodrum_tb \
	    --output-groups 0 $(if $(BENCH_CACHE),-MAKEFLAGS "$(BENCH_CACHE)") -Mdir $(BENCH_BUILD)/obj $(BENCH_KIT)/primitives.v $(BENCH_KIT)/sky130_fd_sc_hd.v \
	    $(BENCH_DESIGN) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
	    || { tail -40 $(BENCH_BUILD)/build.log; exit 1; }

# Every run starts from the project's root. A run passes when its last
# bench line is BENCH PASS and nothing failed before it.
bench: $(BENCH_BINARY)
	@printf '%s\n' $(BENCH_RUNS) | xargs -P $(BENCH_THREADS) -I{} sh -c \
	    'start=$$(date +%s.%N); \
	     $(BENCH_BINARY) +test={} +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/{}.log 2>&1; \
	     code=$$?; \
	     seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	     last=$$(grep -v "^- " $(BENCH_BUILD)/{}.log | tail -1); \
	     if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|%Fatal" $(BENCH_BUILD)/{}.log; \
	     then verdict=pass; else verdict=FAIL; fi; \
	     printf "%-14s %-5s %6.2f s  %s\n" {} $$verdict $$seconds "$$(grep "^FIGURE" $(BENCH_BUILD)/{}.log | tr "\n" " ")"; \
	     [ $$verdict = pass ]'
