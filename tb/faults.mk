# The bench on planted faults: each fault must fail the run named with it, and
# the planted copy with no fault switched on must pass that run. A fault that
# passes, or a clean run that fails, fails this target.

FAULTS_DIR := $(BUILD)/tb_faults
FAULTS_BIN := $(FAULTS_DIR)/obj/dvu_tb
FAULTS_RTL := $(FAULTS_DIR)/rtl

# fault:run:text that an error line of the failing run must hold, with commas for spaces
BENCH_FAULTS := \
    stale_clear:cases:range,grow \
    visit_range:cases:range,grow \
    mark_alone:cases:range,grow \
    stale_issue:cases:idle \
    invalid_mark:resync:watched,in,an,invalid,group \
    row20_slice0:resync:scan,in,slice,0:,queue,10240 \
    row20_slice1:resync:scan,in,slice,1:,queue,10241 \
    row20_slice2:resync:scan,in,slice,2:,queue,10242 \
    row20_slice3:resync:scan,in,slice,3:,queue,10243 \
    row20_every:resync:neighbour,watched \
    behind_snoops:apb:under,a,snoop,stream,to,its,bank,took \
    behind_checks:apb:under,a,snoop,stream,to,its,bank,took

# The copy is written by the recipe, so its files are listed there, in the order of the bench's
FAULTS_SOURCES = $$(ls $(FAULTS_RTL)/common/*.v $(FAULTS_RTL)/slice/*.v $(FAULTS_RTL)/top/*.v) \
                 $(wildcard tb/macros/*.v) tb/dvu_ref.sv tb/dvu_tb.sv

$(FAULTS_BIN): $(BENCH_SOURCES) rtl/dvu_config.vh tb/bench.mk tb/faults.mk tests/faults/plant.py
	mkdir -p $(FAULTS_DIR)
	python3 tests/faults/plant.py rtl $(FAULTS_RTL)
	verilator --binary --timing -j $(THREADS) --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    --timescale 1ns/1ps -I$(FAULTS_RTL) --top-module dvu_tb -Mdir $(FAULTS_DIR)/obj -o dvu_tb \
	    $(FAULTS_SOURCES) > $(FAULTS_DIR)/build.log 2>&1 || { tail -40 $(FAULTS_DIR)/build.log; exit 1; }

.PHONY: bench-faults
bench-faults: $(FAULTS_BIN)
	@failed=0; \
	for run in $$(for entry in $(BENCH_FAULTS); do echo $$entry | cut -d: -f2; done | sort -u); do \
	    log=$(FAULTS_DIR)/none_$$run.log; \
	    $(FAULTS_BIN) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ]; then printf '%-14s %-8s passes with no fault, as it must\n' none $$run; \
	    else printf '%-14s %-8s FAILS with no fault: %s\n' none $$run "$$last"; failed=$$((failed + 1)); fi; \
	done; \
	for entry in $(BENCH_FAULTS); do \
	    fault=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; text=$$(echo "$${rest#*:}" | tr ',' ' '); \
	    log=$(FAULTS_DIR)/$${fault}_$$run.log; \
	    $(FAULTS_BIN) +test=$$run +fault=$$fault +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    hits=$$(grep -c -- "^ERROR .*$$text" $$log); \
	    if [ "$$last" != "BENCH PASS" ] && [ $$hits -gt 0 ]; then \
	        printf '%-14s %-8s fails, %d lines with "%s"; first: %s\n' $$fault $$run $$hits "$$text" "$$(grep -m1 -- "^ERROR .*$$text" $$log)"; \
	    else printf '%-14s %-8s NOT CAUGHT (last line: %s)\n' $$fault $$run "$$last"; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench-faults: $$failed checks failed"; exit 1; fi; \
	echo "bench-faults: every fault caught"
