# Top-level bench: one Verilator build, then every run in turn

BENCH_DIR := $(BUILD)/tb
BENCH_BIN := $(BENCH_DIR)/obj/dvu_tb
BENCH_PERIOD_NS := 0.952

BENCH_SOURCES := $(wildcard rtl/common/*.v) $(wildcard rtl/slice/*.v) $(wildcard rtl/top/*.v) \
                 $(wildcard tb/macros/*.v) tb/dvu_ref.sv tb/dvu_tb.sv

# Runs as name:plusargs, with commas for spaces
BENCH_RUNS := \
    tenants:+test=tenants \
    alone:+test=alone \
    workload:+test=workload \
    reset_core:+test=reset_core \
    reset_apb:+test=reset_apb \
    resync:+test=resync \
    bist:+test=bist \
    bist_fault:+test=bist,+sram_fault=fakeram7_128x64 \
    apb:+test=apb \
    ring:+test=ring \
    random:+test=random \
    cases:+test=cases

$(BENCH_BIN): $(BENCH_SOURCES) rtl/dvu_config.vh tb/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --assert -j $(THREADS) --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    --timescale 1ns/1ps -Irtl --top-module dvu_tb -Mdir $(BENCH_DIR)/obj -o dvu_tb \
	    $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

.PHONY: bench bench-build
bench-build: $(BENCH_BIN)

# A run passes only when it exits cleanly and its last own line is BENCH PASS.
# Verilator's closing report lines start with "- " and are skipped.
bench: $(BENCH_BIN)
	@failed=0; \
	for entry in $(BENCH_RUNS); do \
	    name=$${entry%%:*}; \
	    args=$$(echo "$${entry#*:}" | tr ',' ' '); \
	    log=$(BENCH_DIR)/$$name.log; \
	    start=$$(date +%s%N); \
	    $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    status=$$?; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    printf '%-12s %6d ms  %s\n' "$$name" "$$milliseconds" "$$last"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench: $$failed runs failed"; exit 1; fi; \
	echo "bench: all runs passed"
