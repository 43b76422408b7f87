# Test-structure checks of the final netlists: the steps on open tools, and the selftests
# The simulations are in tools/dft_sim.mk, which must be included too.

# Read once, because the aggregate targets name this file again for their own make
ifndef DFT_MK_READ
DFT_MK_READ := 1

DFT_DIR ?= $(BUILD)/dft
DFT_THREADS ?= 3
DFT_SLICE_NETLIST ?= $(BUILD)/pnr/dvu_slice/final.v
DFT_TOP_NETLIST ?= $(BUILD)/pnr/dvu/final.v
DFT_CHAIN_LIMIT := 1500

DFT_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
DFT_CELL_LEFS = $(foreach vt,R L SL,$(DFT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
DFT_SLICE_LEFS = $(DFT_CELL_LEFS) $(DFT_LEF_DIR)/fakeram7_128x64.lef $(DFT_LEF_DIR)/fakeram_256x128.lef
DFT_TOP_LEFS = $(DFT_SLICE_LEFS) $(DFT_LEF_DIR)/fakeram7_256x32.lef $(DFT_LEF_DIR)/fakeram_256x64.lef
DFT_LIBERTY = $(foreach group,AO_RVT_TT_nldm_211120 OA_RVT_TT_nldm_211120 INVBUF_RVT_TT_nldm_220122 SIMPLE_RVT_TT_nldm_211120,\
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group).lib.gz)

DFT_SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f tests/dft/dft.mk -f tools/dft_sim.mk

.PHONY: dft dft-selftest dft-chains dft-sram-select dft-sram-select-selftest dft-script-selftest

# Every check, each settled against its row in signoff/pending
dft:
	@status=0; \
	$(DFT_SUBMAKE) dft-scan || status=1; \
	$(DFT_SUBMAKE) dft-reset || status=1; \
	$(DFT_SUBMAKE) dft-bist || status=1; \
	$(DFT_SUBMAKE) dft-sram-select || status=1; \
	exit $$status

# Each check must fail on its bad input and when it cannot run
dft-selftest:
	@status=0; \
	$(DFT_SUBMAKE) dft-sim-selftest || status=1; \
	$(DFT_SUBMAKE) dft-sram-select-selftest || status=1; \
	$(DFT_SUBMAKE) dft-script-selftest || status=1; \
	$(DFT_SUBMAKE) test-listing-selftest || status=1; \
	if [ $$status -ne 0 ]; then echo "dft-selftest: FAIL"; exit 1; fi; \
	echo "dft-selftest: every check failed where it must"

# A command that must fail, with a line that names the reason: log, label, command, line
define dft_expect_fail
if $(3) > $(1) 2>&1; then echo "dft-selftest: $(2) passed a bad input"; exit 1; fi; \
if ! grep -q -F -- '$(4)' $(1); then echo "dft-selftest: $(2) failed, but without '$(4)'"; tail -5 $(1); exit 1; fi; \
echo "dft-selftest: $(2) fails as it must ($(4))"
endef

# Cell models for the simulations, made from the kit's RVT models
$(DFT_DIR)/cells/asap7_cells.v: tests/dft/cell_models.py $(DFT_SLICE_NETLIST) $(DFT_TOP_NETLIST)
	python3 tests/dft/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $@ \
	    --netlist $(DFT_SLICE_NETLIST) $(DFT_TOP_NETLIST)

# Chains as traced in the netlists, with the lengths the shift bench expects
$(DFT_DIR)/scan/dvu_slice/chains.svh: tests/dft/scan_chains.py tests/dft/netlist.py $(DFT_SLICE_NETLIST)
	mkdir -p $(@D)
	python3 tests/dft/scan_chains.py --netlist $(DFT_SLICE_NETLIST) --top dvu_slice --lef $(DFT_SLICE_LEFS) \
	    --chains 10 --limit $(DFT_CHAIN_LIMIT) --table $(@D)/chains.txt --include $@

$(DFT_DIR)/scan/dvu/chains.svh: tests/dft/scan_chains.py tests/dft/netlist.py $(DFT_TOP_NETLIST) $(DFT_SLICE_NETLIST)
	mkdir -p $(@D)
	python3 tests/dft/scan_chains.py --netlist $(DFT_TOP_NETLIST) --top dvu --lef $(DFT_TOP_LEFS) \
	    --block dvu_slice $(DFT_SLICE_NETLIST) --block-chains 10 \
	    --chains 46 --limit $(DFT_CHAIN_LIMIT) --table $(@D)/chains.txt --include $@

dft-chains: $(DFT_DIR)/scan/dvu_slice/chains.svh $(DFT_DIR)/scan/dvu/chains.svh

# Test-select cells on the paths to and from every SRAM pin, at both levels
DFT_SELECT_SLICE = python3 tests/dft/sram_select.py --top dvu_slice --lef $(DFT_SLICE_LEFS) --liberty $(DFT_LIBERTY) \
    --expect-macros 5 --expect-active 5
DFT_SELECT_TOP = python3 tests/dft/sram_select.py --top dvu --lef $(DFT_TOP_LEFS) --liberty $(DFT_LIBERTY) \
    --block $(DFT_SLICE_NETLIST) \
    --expect-macros 2 --expect-active 2

dft-sram-select:
	@mkdir -p $(DFT_DIR)/select
	@status=0; \
	$(DFT_SELECT_SLICE) --netlist $(DFT_SLICE_NETLIST) --report $(DFT_DIR)/select/dvu_slice.txt || status=1; \
	$(DFT_SELECT_TOP) --netlist $(DFT_TOP_NETLIST) --report $(DFT_DIR)/select/dvu.txt || status=1; \
	tests/dft/listed_miss.sh dft_sram_select $$status

# Faulty netlists, each made from the real one by one edit
$(DFT_DIR)/bad/slice_scan_enable.v: tests/dft/bad_netlist.py $(DFT_SLICE_NETLIST)
	mkdir -p $(@D)
	python3 tests/dft/bad_netlist.py --in $(DFT_SLICE_NETLIST) --out $@ --module dvu_slice \
	    tie-scan-enable --flop '\u_cursor.cursor[2000]$$_DFFE_PP_'

$(DFT_DIR)/bad/top_scan_enable.v: tests/dft/bad_netlist.py $(DFT_TOP_NETLIST)
	mkdir -p $(@D)
	python3 tests/dft/bad_netlist.py --in $(DFT_TOP_NETLIST) --out $@ --module dvu \
	    tie-scan-enable --flop '\u_drr.active[100]$$_SDFFE_PP0P_'

$(DFT_DIR)/bad/top_hold_output.v: tests/dft/bad_netlist.py tests/dft/netlist.py $(DFT_TOP_NETLIST)
	mkdir -p $(@D)
	python3 tests/dft/bad_netlist.py --in $(DFT_TOP_NETLIST) --out $@ --module dvu \
	    hold-output --port snoop_ready --lef $(DFT_CELL_LEFS)

$(DFT_DIR)/bad/slice_stuck_address.v: tests/dft/bad_netlist.py $(DFT_SLICE_NETLIST)
	mkdir -p $(@D)
	python3 tests/dft/bad_netlist.py --in $(DFT_SLICE_NETLIST) --out $@ --module dvu_slice \
	    tie-pin --instance '\banks[1].u_bank.u_sram.u_macro' --pin 'addr_in[3]'

$(DFT_DIR)/bad/top_second_select.v: tests/dft/bad_netlist.py $(DFT_TOP_NETLIST)
	mkdir -p $(@D)
	python3 tests/dft/bad_netlist.py --in $(DFT_TOP_NETLIST) --out $@ --module dvu \
	    second-select --instance '\u_group_table.u_macro' --pin 'addr_in[3]' \
	    --test-flop '\u_group_bist.mem_addr[3]$$_SDFF_PP0_'

$(DFT_DIR)/bad/slice_second_select.v: tests/dft/bad_netlist.py $(DFT_SLICE_NETLIST)
	mkdir -p $(@D)
	python3 tests/dft/bad_netlist.py --in $(DFT_SLICE_NETLIST) --out $@ --module dvu_slice \
	    second-select --instance '\banks[1].u_bank.u_sram.u_macro' --pin 'addr_in[3]' \
	    --test-flop '\banks[1].u_bank.u_bist.mem_addr[3]$$_SDFF_PP0_' \
	    --select-flop '\banks[1].u_bank.u_bist.active$$_SDFF_PP0_'

$(DFT_DIR)/bad/slice_bypass_select.v: tests/dft/bad_netlist.py $(DFT_SLICE_NETLIST)
	mkdir -p $(@D)
	python3 tests/dft/bad_netlist.py --in $(DFT_SLICE_NETLIST) --out $@ --module dvu_slice \
	    bypass-select --instance '\banks[1].u_bank.u_sram.u_macro' --pin 'addr_in[3]' \
	    --flop '\banks[1].u_bank.entry_row[3]$$_DFFE_PP_'

# Both levels pass the select check, so one added select in front of a macro pin must fail it. The
# slice's added select takes the bank's own active flop, the control of the select already there.
dft-sram-select-selftest: $(DFT_DIR)/bad/top_second_select.v $(DFT_DIR)/bad/slice_second_select.v \
    $(DFT_DIR)/bad/slice_bypass_select.v
	@$(call dft_expect_fail,$(DFT_DIR)/bad/top_second_select.log,top sram select on a second select,\
	    $(DFT_SELECT_TOP) --netlist $(DFT_DIR)/bad/top_second_select.v --report $(DFT_DIR)/bad/top_second_select.txt,\
	    over 1 at \u_group_table.u_macro/addr_in[3] 2)
	@$(call dft_expect_fail,$(DFT_DIR)/bad/slice_second_select.log,slice sram select on a second select,\
	    $(DFT_SELECT_SLICE) --netlist $(DFT_DIR)/bad/slice_second_select.v --report $(DFT_DIR)/bad/slice_second_select.txt,\
	    over 1 at \banks[1].u_bank.u_sram.u_macro/addr_in[3] 2)
	@$(call dft_expect_fail,$(DFT_DIR)/bad/slice_bypass_select.log,slice sram select with a pin past its select,\
	    $(DFT_SELECT_SLICE) --netlist $(DFT_DIR)/bad/slice_bypass_select.v --report $(DFT_DIR)/bad/slice_bypass_select.txt,\
	    no test select found in front of \banks[1].u_bank.u_sram.u_macro/addr_in[3])

# The scripts must fail on a missing netlist or cell library, and on a line they cannot read
dft-script-selftest:
	@mkdir -p $(DFT_DIR)/bad
	@$(call dft_expect_fail,$(DFT_DIR)/bad/chains_missing.log,chain trace of a missing netlist,\
	    python3 tests/dft/scan_chains.py --netlist $(DFT_DIR)/bad/missing.v --top dvu_slice --lef $(DFT_SLICE_LEFS) \
	        --chains 10 --limit $(DFT_CHAIN_LIMIT) --table $(DFT_DIR)/bad/missing.txt --include $(DFT_DIR)/bad/missing.svh,\
	    No such file)
	@printf 'module dvu_slice (clk);\n input clk;\n assign unread = clk;\nendmodule\n' > $(DFT_DIR)/bad/unread.v
	@$(call dft_expect_fail,$(DFT_DIR)/bad/select_unread.log,sram select on an unread line,\
	    $(DFT_SELECT_SLICE) --netlist $(DFT_DIR)/bad/unread.v --report $(DFT_DIR)/bad/unread.txt,\
	    cannot read)
	@printf 'library (bad) {\n  cell (AND2x2_ASAP7_75t_R) {\n    pin (Y) {\n      direction : output;\n      function : "(A * B";\n    }\n  }\n}\n' > $(DFT_DIR)/bad/unread.lib
	@$(call dft_expect_fail,$(DFT_DIR)/bad/select_function.log,sram select on a function it cannot read,\
	    python3 tests/dft/sram_select.py --top dvu_slice --lef $(DFT_SLICE_LEFS) --liberty $(DFT_DIR)/bad/unread.lib \
	        --expect-macros 5 --expect-active 5 --netlist $(DFT_SLICE_NETLIST) --report $(DFT_DIR)/bad/unread.txt,\
	    cannot read the function)
	@$(call dft_expect_fail,$(DFT_DIR)/bad/select_missing.log,sram select without its cell library,\
	    python3 tests/dft/sram_select.py --top dvu_slice --lef $(DFT_SLICE_LEFS) --liberty $(DFT_DIR)/bad/missing.lib \
	        --expect-macros 5 --expect-active 5 --netlist $(DFT_SLICE_NETLIST) --report $(DFT_DIR)/bad/unread.txt,\
	    No such file)

# Test listing of both levels, committed beside its generator
TEST_LISTING = doc/test_listing.txt
TEST_LISTING_BUILT = $(DFT_DIR)/listing/test_listing.txt
TEST_LISTING_RUN = python3 scripts/test_listing.py --slice $(DFT_SLICE_NETLIST) --top $(DFT_TOP_NETLIST) \
    --lef $(DFT_TOP_LEFS) --limit $(DFT_CHAIN_LIMIT)

.PHONY: test-listing test-listing-check test-listing-selftest

test-listing:
	$(TEST_LISTING_RUN) --out $(TEST_LISTING)

# The committed listing must be the one that the final netlists give
TEST_LISTING_EXPECTED ?= $(TEST_LISTING)

test-listing-check:
	@mkdir -p $(dir $(TEST_LISTING_BUILT))
	@$(TEST_LISTING_RUN) --out $(TEST_LISTING_BUILT)
	@if diff -q $(TEST_LISTING_EXPECTED) $(TEST_LISTING_BUILT) > /dev/null; then \
	    echo "test listing: $(TEST_LISTING_EXPECTED) matches the final netlists"; \
	else \
	    diff $(TEST_LISTING_EXPECTED) $(TEST_LISTING_BUILT) | head -8; \
	    echo "test listing: $(TEST_LISTING_EXPECTED) differs from the final netlists, run make test-listing"; exit 1; \
	fi

# A listing with two flops of one chain swapped must fail the check
test-listing-selftest:
	@mkdir -p $(DFT_DIR)/bad
	@awk '/^ +1 / && !done { first = $$0; getline; print; print first; done = 1; next } { print }' \
	    $(TEST_LISTING) > $(DFT_DIR)/bad/test_listing_swapped.txt
	@$(call dft_expect_fail,$(DFT_DIR)/bad/test_listing.log,listing check with two flops swapped,\
	    $(MAKE) --no-print-directory test-listing-check TEST_LISTING_EXPECTED=$(DFT_DIR)/bad/test_listing_swapped.txt,\
	    differs from the final netlists)

endif
