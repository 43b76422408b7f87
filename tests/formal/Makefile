# Proofs behind timing exceptions: make -C tests/formal
BUILD ?= ../../build
PROOF_DIR := $(BUILD)/syn/proof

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
