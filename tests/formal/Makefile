# Proofs behind timing exceptions: make -C tests/formal
BUILD ?= ../../build
PROOF_DIR := $(BUILD)/syn/proof
TOP_CLOCK_GATE := $(BUILD)/syn/dvu/dvu_clock_gate.v

.PHONY: proof

proof:
	mkdir -p $(PROOF_DIR)
	sby -f -d $(PROOF_DIR)/functional reset_bypass.sby functional
	@if sby -f -d $(PROOF_DIR)/any_mode reset_bypass.sby any_mode > $(PROOF_DIR)/any_mode.log 2>&1; then \
	    echo "reset_bypass: the unguarded property passed, so the proof shows nothing"; exit 1; \
	else \
	    grep -q 'DONE (FAIL' $(PROOF_DIR)/any_mode.log || { tail -5 $(PROOF_DIR)/any_mode.log; exit 1; }; \
	    echo "reset_bypass: the unguarded property fails, as it must"; \
	fi

# The synthesized wrapper under its own name, beside the RTL wrapper
	test -s $(TOP_CLOCK_GATE) || { echo "clock_gate: $(TOP_CLOCK_GATE) is missing"; exit 1; }
	sed 's/module dvu_clock_gate/module clock_gate_cell/' $(TOP_CLOCK_GATE) > $(PROOF_DIR)/clock_gate_cell.v
	sed 's|@HERE@|$(CURDIR)|; s|@CELL@|$(abspath $(PROOF_DIR))/clock_gate_cell.v|' clock_gate.sby > $(PROOF_DIR)/clock_gate.sby
	sby -f -d $(PROOF_DIR)/clock_gate_cell $(PROOF_DIR)/clock_gate.sby cell
	@if sby -f -d $(PROOF_DIR)/clock_gate_ignore_se $(PROOF_DIR)/clock_gate.sby ignore_se > $(PROOF_DIR)/ignore_se.log 2>&1; then \
	    echo "clock_gate: a cell that ignores SE passed, so the proof shows nothing"; exit 1; \
	else \
	    grep -q 'DONE (FAIL' $(PROOF_DIR)/ignore_se.log || { tail -5 $(PROOF_DIR)/ignore_se.log; exit 1; }; \
	    echo "clock_gate: a cell that ignores SE fails, as it must"; \
	fi
