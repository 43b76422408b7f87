# Poppy runs of the test-structure checks on the final netlists; tests/dft/dft.mk holds the rest
# Every run is zero-delay (-nospecify) and four-state, so it starts from X.

ifndef DFT_SIM_MK_READ
DFT_SIM_MK_READ := 1

DFT_DIR ?= $(BUILD)/dft
DFT_THREADS ?= 3
DFT_SLICE_NETLIST ?= $(BUILD)/pnr/dvu_slice/final.v
DFT_TOP_NETLIST ?= $(BUILD)/pnr/dvu/final.v
DFT_SIM_SECONDS ?= 600
DFT_SIM = timeout $(DFT_SIM_SECONDS) poppy sim -nospecify --threads $(DFT_THREADS) --build-threads $(DFT_THREADS)
DFT_CELLS = $(DFT_DIR)/cells/asap7_cells.v
DFT_SLICE_MODELS = tb/macros/fakeram7_128x64.v tb/macros/fakeram_256x128.v
DFT_TOP_MODELS = $(DFT_SLICE_MODELS) tb/macros/fakeram7_256x32.v tb/macros/fakeram_256x64.v

DFT_SCAN_SLICE = $(DFT_SIM) tests/dft/scan_shift_tb.sv $(DFT_CELLS) $(DFT_SLICE_MODELS) --top scan_shift_tb \
    +incdir+$(DFT_DIR)/scan/dvu_slice
DFT_SCAN_TOP = $(DFT_SIM) +define+DFT_TOP tests/dft/scan_shift_tb.sv $(DFT_CELLS) $(DFT_TOP_MODELS) \
    --top scan_shift_tb +incdir+$(DFT_DIR)/scan/dvu
DFT_GATE = $(DFT_SIM) tests/dft/gate_top_tb.sv $(DFT_CELLS) $(DFT_TOP_MODELS) --top gate_top_tb

# presetn for six pclk periods and rst_n 0.45 ns longer, as the RTL bench powers on
DFT_LONG_RESET = +presetn_ns=31 +rst_n_ns=31.45
DFT_SHORT_PRESETN = +presetn_ns=11 +rst_n_ns=31.45
DFT_SHORT_RESET = +presetn_ns=11 +rst_n_ns=20.45

# One run: log, command, the line that a pass must print
define dft_sim_run
$(2) > $(1) 2>&1; code=$$?; \
if [ $$code -ne 0 ] || ! grep -q '$(3)' $(1); then \
    grep -E 'FAIL|ERROR|error' $(1) | head -12; echo "dft: $(notdir $(1)) failed (exit $$code)"; status=1; \
else grep -E '$(3)' $(1); fi
endef

.PHONY: dft-scan dft-reset dft-bist dft-sim-selftest

dft-scan: $(DFT_CELLS) $(DFT_DIR)/scan/dvu_slice/chains.svh $(DFT_DIR)/scan/dvu/chains.svh
	@mkdir -p $(DFT_DIR)/logs
	@status=0; \
	sed -n 1p $(DFT_DIR)/scan/dvu_slice/chains.txt; \
	$(call dft_sim_run,$(DFT_DIR)/logs/scan_slice.log,$(DFT_SCAN_SLICE) $(DFT_SLICE_NETLIST),^SCAN SHIFT PASS); \
	sed -n 1p $(DFT_DIR)/scan/dvu/chains.txt; \
	$(call dft_sim_run,$(DFT_DIR)/logs/scan_top.log,$(DFT_SCAN_TOP) $(DFT_TOP_NETLIST) $(DFT_SLICE_NETLIST),^SCAN SHIFT PASS); \
	tests/dft/listed_miss.sh dft_scan $$status

# Reset from X: both pins at the power-on minimum of the interface (presetn two pclk periods,
# rst_n until three pclk periods after presetn fell), presetn alone at its shortest, and both as
# the RTL bench powers on. A shorter rst_n at power-on lets the core side sample the APB request
# flop before the APB reset has cleared it, which the power-on rule forbids (Zealandia-DVU
# interface, Resets).
dft-reset: $(DFT_CELLS)
	@mkdir -p $(DFT_DIR)/logs
	@status=0; \
	$(call dft_sim_run,$(DFT_DIR)/logs/reset_short.log,$(DFT_GATE) $(DFT_TOP_NETLIST) $(DFT_SLICE_NETLIST) +test=reset $(DFT_SHORT_RESET),^GATE PASS); \
	$(call dft_sim_run,$(DFT_DIR)/logs/reset_presetn.log,$(DFT_GATE) $(DFT_TOP_NETLIST) $(DFT_SLICE_NETLIST) +test=reset $(DFT_SHORT_PRESETN),^GATE PASS); \
	$(call dft_sim_run,$(DFT_DIR)/logs/reset_long.log,$(DFT_GATE) $(DFT_TOP_NETLIST) $(DFT_SLICE_NETLIST) +test=reset $(DFT_LONG_RESET),^GATE PASS); \
	for log in reset_short reset_presetn reset_long; do \
	    echo "$$log: $$(grep -h -E '^reset: (presetn released|.*unknown samples)' $(DFT_DIR)/logs/$$log.log | tr '\n' ' ')"; \
	done; \
	tests/dft/listed_miss.sh dft_reset $$status

# BIST of all 22 macros at once at 952 ps, each macro's done and fail bits read over APB, then
# with a stuck bit planted in one macro at a time
dft-bist: $(DFT_CELLS)
	@mkdir -p $(DFT_DIR)/logs
	@status=0; \
	$(call dft_sim_run,$(DFT_DIR)/logs/bist.log,$(DFT_GATE) $(DFT_TOP_NETLIST) $(DFT_SLICE_NETLIST) +test=bist $(DFT_LONG_RESET),^GATE PASS); \
	$(call dft_sim_run,$(DFT_DIR)/logs/bist_fault.log,$(DFT_GATE) $(DFT_TOP_NETLIST) $(DFT_SLICE_NETLIST) +test=bist_fault +sram_fault=fakeram7_256x32 $(DFT_LONG_RESET),^GATE PASS); \
	grep -h -E '^BIST (cycles|fail)|planted fault' $(DFT_DIR)/logs/bist.log $(DFT_DIR)/logs/bist_fault.log; \
	tests/dft/listed_miss.sh dft_bist $$status

# Each simulation must fail on its faulty netlist, on a missing file and on its watchdog
dft-sim-selftest: $(DFT_CELLS) $(DFT_DIR)/scan/dvu_slice/chains.svh $(DFT_DIR)/scan/dvu/chains.svh \
    $(DFT_DIR)/bad/slice_scan_enable.v $(DFT_DIR)/bad/top_scan_enable.v $(DFT_DIR)/bad/top_hold_output.v \
    $(DFT_DIR)/bad/slice_stuck_address.v
	@$(call dft_expect_fail,$(DFT_DIR)/bad/scan_slice.log,slice scan shift with a scan enable tied low,\
	    $(DFT_SCAN_SLICE) $(DFT_DIR)/bad/slice_scan_enable.v,SCAN SHIFT FAIL)
	@$(call dft_expect_fail,$(DFT_DIR)/bad/scan_top.log,top scan shift with a scan enable tied low,\
	    $(DFT_SCAN_TOP) $(DFT_DIR)/bad/top_scan_enable.v $(DFT_SLICE_NETLIST),SCAN SHIFT FAIL)
	@$(call dft_expect_fail,$(DFT_DIR)/bad/reset.log,reset from X with snoop_ready never reset,\
	    $(DFT_GATE) $(DFT_DIR)/bad/top_hold_output.v $(DFT_SLICE_NETLIST) +test=reset $(DFT_LONG_RESET),\
	    snoop_ready never known)
	@$(call dft_expect_fail,$(DFT_DIR)/bad/bist.log,BIST with address bit 3 of pending bank 1 stuck low,\
	    $(DFT_GATE) $(DFT_TOP_NETLIST) $(DFT_DIR)/bad/slice_stuck_address.v +test=bist $(DFT_LONG_RESET),\
	    BIST_FAIL reads 084210)
	@$(call dft_expect_fail,$(DFT_DIR)/bad/missing.log,BIST of a missing netlist,\
	    $(DFT_GATE) $(DFT_DIR)/bad/missing.v $(DFT_SLICE_NETLIST) +test=bist $(DFT_LONG_RESET),missing.v)
	@$(call dft_expect_fail,$(DFT_DIR)/bad/watchdog.log,BIST stopped by its watchdog,\
	    $(DFT_GATE) $(DFT_TOP_NETLIST) $(DFT_SLICE_NETLIST) +test=bist $(DFT_LONG_RESET) +watchdog_cycles=2000,\
	    watchdog: still running)

endif
