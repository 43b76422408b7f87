# Zealandia-DVU build. Each stage reruns only when the content of its inputs changes.
SHELL := /bin/bash
BUILD := build
THREADS ?= 8
STAGE := scripts/run_stage
FLOW_HOME ?= /opt/orfs/flow

.PHONY: all place route early function check ci ci-function ci-layout model

all: route

# Tool steps (synthesis, placement, equivalence), see tools/README.rst
include tools/synth.mk
include tools/pnr_slice.mk
include tools/pnr_top.mk
include tools/flat.mk
include tools/dft_sim.mk

# Open-tool steps
include flow/checks.mk
include tb/bench.mk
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
ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse ci-function ci-layout

ci-function:
	$(MAKE) --no-print-directory function FUNCTION_JOBS=4

ci-layout:
	$(MAKE) --no-print-directory place route early equivalence check
