# Synthesis with gatesyn: the slice, and the top with the slice as a black box
SYN_DIR := $(BUILD)/syn
SYN_SCRIPT := tools/synth_level.tcl
SYN_SUMMARY := tools/synth_summary.sh
SYN_SIGNOFF := /opt/signoff/sdc.tcl

# A stage fails on an SDC line that synthesis could not run, so that no netlist is built
# against constraints other than the ones committed.
define syn_command
mkdir -p $(SYN_DIR)/$(1) && \
gatesyn $(SYN_SCRIPT) $(1) $(2) constraints/$(1)_func.sdc $(SYN_DIR)/$(1) > $(SYN_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(SYN_DIR)/$(1)/synth.log; exit 1; }; \
if grep -q 'SDC-002' $(SYN_DIR)/$(1)/synth.log; then grep 'SDC-002' $(SYN_DIR)/$(1)/synth.log; exit 1; fi; \
grep '^Note: \[FLOW-040\]' $(SYN_DIR)/$(1)/synth.log; \
$(SYN_SUMMARY) $(SYN_DIR)/$(1)/cells.txt > $(SYN_DIR)/$(1)/summary.txt || { cat $(SYN_DIR)/$(1)/summary.txt; exit 1; }; \
cat $(SYN_DIR)/$(1)/summary.txt
endef

SYN_SLICE_INPUTS := $(SYN_SCRIPT) $(SYN_SUMMARY) rtl/dvu_config.vh rtl/common rtl/slice \
	constraints/dvu_slice_func.sdc constraints/dvu_slice_common.tcl $(SYN_SIGNOFF)
SYN_TOP_INPUTS := $(SYN_SCRIPT) $(SYN_SUMMARY) rtl/dvu_config.vh rtl/common rtl/top rtl/slice/dvu_slice.v \
	constraints/dvu_func.sdc constraints/dvu_common.tcl $(SYN_SIGNOFF)

.PHONY: synth synth-slice synth-top synth-engines synth-check-selftest

synth: synth-slice synth-top

synth-slice:
	@$(STAGE) $(SYN_DIR)/dvu_slice/stamp "$(call syn_command,dvu_slice,rtl)" $(SYN_SLICE_INPUTS)

synth-top:
	@$(STAGE) $(SYN_DIR)/dvu/stamp "$(call syn_command,dvu,rtl)" $(SYN_TOP_INPUTS)

# Slice size against ENGINES, each from a scratch copy of the RTL with the define changed
SYN_ENGINES := 1 2 3 4 5

synth-engines:
	@for engines in $(SYN_ENGINES); do \
	    copy=$(SYN_DIR)/engines/$$engines; \
	    rm -rf $$copy/rtl && mkdir -p $$copy && cp -r rtl $$copy/rtl && \
	    sed -i 's/^`define DVU_ENGINES .*/`define DVU_ENGINES '$$engines'/' $$copy/rtl/dvu_config.vh && \
	    grep -q "DVU_ENGINES $$engines" $$copy/rtl/dvu_config.vh || exit 1; \
	    $(STAGE) $$copy/stamp "mkdir -p $$copy/dvu_slice && \
	        gatesyn $(SYN_SCRIPT) dvu_slice $$copy/rtl constraints/dvu_slice_func.sdc $$copy/dvu_slice > $$copy/synth.log 2>&1 && \
	        { $(SYN_SUMMARY) $$copy/dvu_slice/cells.txt > $$copy/summary.txt || { cat $$copy/summary.txt; exit 1; }; }" \
	        $(SYN_SCRIPT) $(SYN_SUMMARY) $$copy/rtl constraints/dvu_slice_func.sdc constraints/dvu_slice_common.tcl || exit 1; \
	    printf 'ENGINES %s: ' $$engines; grep -h '^Note: \[FLOW-040\]' $$copy/synth.log | sed 's/.*FLOW-040. //'; \
	done

# The summary must refuse a netlist with too much SLVT
synth-check-selftest:
	@if $(SYN_SUMMARY) tests/cases/synth_cells_slvt_heavy.txt; then \
	    echo "synth_summary.sh passed a netlist with 40% SLVT"; exit 1; \
	else \
	    echo "synth_summary.sh refused the SLVT-heavy case, as it must"; \
	fi

# Equivalence of the netlists
include tools/eqcheck.mk
