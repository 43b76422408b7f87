# Zealandia-DVU build. Each stage reruns only when the content of its inputs changes.
SHELL := /bin/bash
BUILD := build
THREADS ?= 8
STAGE := scripts/run_stage
FLOW_HOME ?= /opt/orfs/flow

.PHONY: all place route early function check ci ci-function-slice ci-function-top ci-layout model signoff signoff-slice signoff-top

all: route

# Tool steps (synthesis, placement, equivalence), see tools/README.rst
include tools/synth.mk
include tools/pnr_slice.mk
include tools/pnr_top.mk
include tools/flat.mk
include tools/dft_sim.mk
include tools/handoff.mk

# Open-tool steps
include flow/checks.mk
include tb/bench.mk
include tb/faults.mk
include model/model.mk
include flow/flat.mk
include tests/dft/dft.mk

# Both levels through placement, the slice's views first
place: synth
	$(MAKE) --no-print-directory abstract-slice
	$(MAKE) --no-print-directory place-top

# The levels that route: clock tree, routing, GDS and views
route: place
	$(MAKE) --no-print-directory views-slice
	$(MAKE) --no-print-directory finish-top

# Sign-off of the function: lock, design, bench, coverage and mutants at each level.
# Each level has its own out folder, so an early run beside it empties nothing.
FUNCTION_JOBS ?= $(THREADS)

function:
	signoff run signoff/dvu_slice.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out $(BUILD)/signoff/function_slice
	signoff run signoff/dvu.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out $(BUILD)/signoff/function_top

# Constraints and taps on the placed databases
early: place
	signoff run signoff/dvu_slice.toml --early $(BUILD)/pnr/dvu_slice/placed.def
	signoff run signoff/dvu.toml --early $(BUILD)/pnr/dvu/placed.def

# The project's own checks of the placed design and of the checks themselves
check: route
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-bad
	$(MAKE) --no-print-directory slice-scan-selftest
	$(MAKE) --no-print-directory slice-route-selftest
	$(MAKE) --no-print-directory top-route-selftest
	$(MAKE) --no-print-directory synth-check-selftest
	$(MAKE) --no-print-directory -C tests/formal proof
	$(MAKE) --no-print-directory flat
	$(MAKE) --no-print-directory flat-selftest
	$(MAKE) --no-print-directory dft
	$(MAKE) --no-print-directory dft-selftest

# What CI runs on every landing. The function's sign-off needs no layout, so it runs
# beside the layout on a share of the cores.
# The two levels' function runs go side by side on six cores each, and the layout's steps
# run one after another (each reads what the one before built).
ci:
	$(MAKE) --no-print-directory -j 3 --output-sync=recurse ci-function-slice ci-function-top ci-layout

ci-function-slice:
	signoff run signoff/dvu_slice.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/function_slice

ci-function-top:
	signoff run signoff/dvu.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/function_top

ci-layout:
	$(MAKE) --no-print-directory -j 1 route
	$(MAKE) --no-print-directory -j 1 early
	$(MAKE) --no-print-directory -j 1 equivalence
	$(MAKE) --no-print-directory -j 1 check

# Whole sign-off: both levels to GDS, sign-off of the slice and then the top, and the project's own
# checks across both levels. Every step runs to its end, and one line a step sums up.
SIGNOFF_ARGS ?= -j $(THREADS)
SIGNOFF_LAYOUT ?= route
SIGNOFF_STEPS ?= signoff-slice signoff-top flat-timing flat-clock flat-targets check-floorplan \
    dft-scan dft-reset dft-sram-select dft-bist test-listing-check
SIGNOFF_LOGS = $(BUILD)/signoff_steps

# The top's levels check reads the slice's report from build/signoff/dvu_slice, so each
# level's run goes to its own folder there.
signoff-slice:
	signoff run signoff/dvu_slice.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/dvu_slice

signoff-top:
	signoff run signoff/dvu.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/dvu

# A sign-off run passes only on SIGNOFF PASS, since OPEN and PARTIAL also exit 0. Once the
# layout has failed, no later step can judge it, so each reads FAIL unrun.
signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@status=0; summary=$(SIGNOFF_LOGS)/summary.txt; \
	if $(MAKE) --no-print-directory $(SIGNOFF_LAYOUT) THREADS=$(THREADS) > $(SIGNOFF_LOGS)/layout.log 2>&1; then \
	    layout=PASS; else layout=FAIL; status=1; fi; \
	printf '%s  %-18s %s\n' $$layout layout "make $(SIGNOFF_LAYOUT), see $(SIGNOFF_LOGS)/layout.log" > $$summary; \
	for step in $(SIGNOFF_STEPS); do \
	    log=$(SIGNOFF_LOGS)/$$step.log; \
	    if [ $$layout = FAIL ]; then \
	        result=FAIL; detail="not run, the layout failed"; \
	    else \
	        echo "signoff: $$step"; \
	        $(MAKE) --no-print-directory $$step > $$log 2>&1; code=$$?; \
	        case $$step in \
	        signoff-*) detail=$$(grep -h '^SIGNOFF ' $$log | tail -n 1); \
	            if [ $$code -eq 0 ] && [ "$${detail#SIGNOFF PASS}" != "$$detail" ]; then result=PASS; else result=FAIL; fi; \
	            [ -n "$$detail" ] || detail="no verdict, exit $$code";; \
	        *) detail=$$(grep -v -e '^make' -e '^ *$$' $$log | tail -n 1); \
	            [ -n "$$detail" ] || detail=$$(tail -n 1 $$log); \
	            if [ $$code -eq 0 ]; then result=PASS; else result=FAIL; detail="exit $$code, $$detail"; fi;; \
	        esac; \
	    fi; \
	    [ $$result = PASS ] || status=1; \
	    printf '%s  %-18s %s\n' $$result $$step "$$detail" >> $$summary; \
	done; \
	echo; echo "signoff summary (logs in $(SIGNOFF_LOGS))"; cat $$summary; \
	exit $$status
