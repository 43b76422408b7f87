# Flat timing and clock arrivals across both routed levels, each session a laypnr run

FLAT_DIR ?= $(BUILD)/flat
FLAT_THREADS ?= 3
FLAT_TOP_DIR ?= $(BUILD)/pnr/dvu
FLAT_SLICE_DIR ?= $(BUILD)/pnr/dvu_slice
FLAT_PENDING ?= signoff/pending
FLAT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLAT_MODES ?= func shift capture bist
FLAT_CORNERS ?= SS TT FF
FLAT_SLICE_SPEF := $(FLAT_DIR)/dvu_slice.spef
FLAT_CASES := tests/cases/flat
FLAT_VERDICT = tclsh scripts/flat_common.tcl collect

FLAT_SESSION = FLAT_PLATFORM=$(FLAT_PLATFORM) FLAT_PENDING=$(FLAT_PENDING) \
    FLAT_TOP_NETLIST=$(FLAT_TOP_DIR)/final.v FLAT_SLICE_NETLIST=$(FLAT_SLICE_DIR)/final.v \
    FLAT_TOP_SPEF=$(FLAT_TOP_DIR)/final.spef FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF)

# Sessions run side by side on one thread each, FLAT_THREADS of them at a time
FLAT_LAYPNR = laypnr -threads 1 -no_splash -exit
FLAT_SELFTEST_LAYPNR = laypnr -threads $(FLAT_THREADS) -no_splash -exit

# This file starts the sessions itself, so that it works wherever it is included
FLAT_RUN = $(MAKE) --no-print-directory -k -j $(FLAT_THREADS) -f tools/flat.mk BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) \
    FLAT_DIR=$(FLAT_DIR) FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_SLICE_DIR=$(FLAT_SLICE_DIR) FLAT_PENDING=$(FLAT_PENDING) \
    FLAT_PLATFORM=$(FLAT_PLATFORM)

FLAT_TIMING_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))

.PHONY: flat-timing flat-clock flat-timing-selftest flat-clock-selftest

# The slice's flow leaves no SPEF, so the routed slice is extracted here with the flow's rules
$(FLAT_SLICE_SPEF): $(FLAT_SLICE_DIR)/final.odb scripts/flat_extract.tcl
	mkdir -p $(FLAT_DIR)
	FLAT_PLATFORM=$(FLAT_PLATFORM) FLAT_SLICE_DB=$(FLAT_SLICE_DIR)/final.odb FLAT_SLICE_SPEF=$@.part \
	    laypnr -threads $(FLAT_THREADS) -no_splash -exit scripts/flat_extract.tcl > $(FLAT_DIR)/extract.log 2>&1 || \
	    { tail -n 20 $(FLAT_DIR)/extract.log; exit 1; }
	mv $@.part $@

# Timing, every mode at every corner
flat-timing: $(FLAT_SLICE_SPEF)
	@rm -rf $(FLAT_DIR)/flat_timing && mkdir -p $(FLAT_DIR)/flat_timing
	@$(FLAT_RUN) $(addprefix flat-timing-run-,$(FLAT_TIMING_RUNS)) || true
	@$(FLAT_VERDICT) flat_timing $(FLAT_PENDING) $(FLAT_DIR)/flat_timing $(FLAT_TIMING_RUNS) \
	    > $(FLAT_DIR)/flat_timing.log; status=$$?; cat $(FLAT_DIR)/flat_timing.log; exit $$status

flat-timing-run-%:
	@run=$*; out=$(FLAT_DIR)/flat_timing/$$run; mkdir -p $$out; \
	$(FLAT_SESSION) FLAT_MODE=$${run%-*} FLAT_CORNER=$${run#*-} FLAT_OUT=$$out \
	    $(FLAT_LAYPNR) scripts/flat_timing.tcl > $$out.log 2>&1; \
	echo $$? > $$out.status

# Clock arrivals, every corner
flat-clock: $(FLAT_SLICE_SPEF)
	@rm -rf $(FLAT_DIR)/flat_clock && mkdir -p $(FLAT_DIR)/flat_clock
	@$(FLAT_RUN) $(addprefix flat-clock-run-,$(FLAT_CORNERS)) || true
	@$(FLAT_VERDICT) flat_clock $(FLAT_PENDING) $(FLAT_DIR)/flat_clock $(FLAT_CORNERS) \
	    > $(FLAT_DIR)/flat_clock.log; status=$$?; cat $(FLAT_DIR)/flat_clock.log; exit $$status

flat-clock-run-%:
	@out=$(FLAT_DIR)/flat_clock/$*; \
	$(FLAT_SESSION) FLAT_CORNER=$* $(FLAT_LAYPNR) scripts/flat_clock.tcl > $$out.log 2>&1; \
	echo $$? > $$out.status

# Each session must fail on a planted fault whose key is not pending, with the named lines
define flat_expect_failure
if $(2) > $(FLAT_DIR)/selftest/$(1).log 2>&1; then \
    echo "$(1): the script passed a bad input"; exit 1; fi; \
for line in $(3); do \
    if ! grep -q -F -- "$$line" $(FLAT_DIR)/selftest/$(1).log; then \
        echo "$(1): no line '$$line'"; tail -n 5 $(FLAT_DIR)/selftest/$(1).log; exit 1; fi; \
done; \
echo "$(1): failed as it must"
endef

FLAT_SELFTEST_TIMING = $(FLAT_SESSION) FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$(FLAT_DIR)/selftest/timing

flat-timing-selftest: $(FLAT_SLICE_SPEF)
	@mkdir -p $(FLAT_DIR)/selftest
	@$(call flat_expect_failure,timing_doctored_sdc,$(FLAT_SELFTEST_TIMING) FLAT_PENDING=$(FLAT_CASES)/pending \
	    FLAT_SDC=$(FLAT_CASES)/dvu_func_doctored.sdc $(FLAT_SELFTEST_LAYPNR) scripts/flat_timing.tcl,\
	    'MISS    flat_timing  func SS setup: worst slack -' \
	    'MISS    flat_timing  func SS registers without a clock: 146')
	@awk '/^\*D_NET/ { count++; skip = (count <= 100) } skip && /^\*END/ { skip = 0; next } !skip' \
	    $(FLAT_SLICE_SPEF) > $(FLAT_DIR)/selftest/dvu_slice_short.spef
	@$(call flat_expect_failure,timing_short_spef,$(FLAT_SELFTEST_TIMING) \
	    FLAT_SLICE_SPEF=$(FLAT_DIR)/selftest/dvu_slice_short.spef $(FLAT_SELFTEST_LAYPNR) scripts/flat_timing.tcl,\
	    'drivers with loads have none')
	@$(call flat_expect_failure,timing_no_spef,$(FLAT_SELFTEST_TIMING) FLAT_SLICE_SPEF=$(FLAT_CASES)/absent.spef \
	    $(FLAT_SELFTEST_LAYPNR) scripts/flat_timing.tcl,\
	    'ERROR   flat_timing func SS could not run: missing input $(FLAT_CASES)/absent.spef')
	@$(call flat_expect_failure,timing_no_pending,$(FLAT_SELFTEST_TIMING) FLAT_PENDING=$(FLAT_CASES)/absent_pending \
	    $(FLAT_SELFTEST_LAYPNR) scripts/flat_timing.tcl,'could not run: no pending list')
	@$(call flat_expect_failure,extract_no_database,FLAT_PLATFORM=$(FLAT_PLATFORM) FLAT_SLICE_DB=$(FLAT_CASES)/absent.odb \
	    FLAT_SLICE_SPEF=$(FLAT_DIR)/selftest/absent.spef $(FLAT_SELFTEST_LAYPNR) scripts/flat_extract.tcl,\
	    'ERROR   extraction could not run: missing input $(FLAT_CASES)/absent.odb')

flat-clock-selftest: $(FLAT_SLICE_SPEF)
	@mkdir -p $(FLAT_DIR)/selftest
	@$(call flat_expect_failure,clock_late_source,$(FLAT_SESSION) FLAT_PENDING=$(FLAT_CASES)/pending \
	    FLAT_SDC=$(FLAT_CASES)/dvu_func_late_clock.sdc FLAT_CORNER=SS $(FLAT_SELFTEST_LAYPNR) scripts/flat_clock.tcl,\
	    'MISS    clock_insertion_skew  clk SS insertion')
	@$(call flat_expect_failure,clock_no_netlist,$(FLAT_SESSION) FLAT_TOP_NETLIST=$(FLAT_CASES)/absent.v \
	    FLAT_CORNER=SS $(FLAT_SELFTEST_LAYPNR) scripts/flat_clock.tcl,'could not run: missing input $(FLAT_CASES)/absent.v')
