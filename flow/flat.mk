# Floorplan, Vt and BIST targets of the routed layouts, and the flat checks together

FLAT_DIR ?= $(BUILD)/flat
FLAT_THREADS ?= 3
FLAT_TOP_DIR ?= $(BUILD)/pnr/dvu
FLAT_SLICE_DIR ?= $(BUILD)/pnr/dvu_slice
FLAT_PENDING ?= signoff/pending
FLAT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLAT_CASES := tests/cases/flat
FLAT_VERDICT = tclsh scripts/flat_common.tcl collect

FLAT_TARGETS = FLAT_PLATFORM=$(FLAT_PLATFORM) openroad -no_splash -exit scripts/targets.tcl
FLAT_LAYOUTS = FLAT_TOP_DEF=$(FLAT_TOP_DIR)/final.def FLAT_SLICE_DEF=$(FLAT_SLICE_DIR)/final.def \
    FLAT_SLICE_LEF=$(FLAT_SLICE_DIR)/routed/dvu_slice.lef

# The BIST length comes from the bench's bist run unless a gate-level run's log is named here.
# The bench is built in FLAT_DIR, so that the project's own bench build is left alone.
FLAT_BIST_LOG ?= $(FLAT_DIR)/bist.log
FLAT_BENCH_BIN := $(FLAT_DIR)/tb/obj/dvu_tb

.PHONY: flat flat-targets flat-targets-selftest flat-verdict-selftest flat-selftest $(FLAT_DIR)/bist.log

# Run again every time, since the run takes a second once the bench is built. A failing run still
# leaves its log, which the script then refuses for want of BENCH PASS.
$(FLAT_DIR)/bist.log:
	@$(MAKE) --no-print-directory bench-build BUILD=$(FLAT_DIR) THREADS=$(FLAT_THREADS)
	@$(FLAT_BENCH_BIN) +test=bist +period_ns=$(BENCH_PERIOD_NS) > $@ 2>&1 || true

flat-targets: $(FLAT_BIST_LOG)
	@rm -rf $(FLAT_DIR)/flat_targets && mkdir -p $(FLAT_DIR)/flat_targets
	@$(FLAT_LAYOUTS) FLAT_BIST_LOG=$(FLAT_BIST_LOG) FLAT_PENDING=$(FLAT_PENDING) $(FLAT_TARGETS) \
	    > $(FLAT_DIR)/flat_targets/routed.log 2>&1; echo $$? > $(FLAT_DIR)/flat_targets/routed.status
	@$(FLAT_VERDICT) flat_targets $(FLAT_PENDING) $(FLAT_DIR)/flat_targets routed \
	    > $(FLAT_DIR)/flat_targets.log; status=$$?; cat $(FLAT_DIR)/flat_targets.log; exit $$status

# The bad floorplan and slow BIST log must fail with a line for each planted fault. Aspect, which
# the case's pending list names, must read as pending.
FLAT_BAD_LINES = 'MISS    utilization  dvu_slice utilization' 'MISS    utilization  dvu utilization' \
    'MISS    channel_width  u_slice0 to the west die edge 20.00 um' \
    'MISS    channel_width  u_slice3 to the north die edge' \
    'MISS    channel_width  channel between u_slice0 and u_slice1 20.00 um' \
    'pending aspect  die 400.000 x 400.000 um, aspect 1.00:1' 'MISS    slvt_share  whole chip SLVT' \
    'MISS    bist_cycles  BIST of all macros 25000 cycles'
FLAT_BAD_FLOORPLAN = FLAT_TOP_DEF=$(FLAT_CASES)/dvu_bad.def FLAT_SLICE_DEF=$(FLAT_CASES)/dvu_slice_bad.def \
    FLAT_SLICE_LEF=$(FLAT_CASES)/dvu_slice.lef

# Runs the targets script on planted inputs and expects it to fail with each named line
define flat_targets_expect
log=$(FLAT_DIR)/selftest/$(1).log; \
if $(2) $(FLAT_TARGETS) > $$log 2>&1; then echo "$(1): the script passed a bad input"; exit 1; fi; \
for line in $(3); do \
    if ! grep -q -F -- "$$line" $$log; then echo "$(1): no line '$$line'"; tail -n 5 $$log; exit 1; fi; \
done; \
echo "$(1): failed as it must"
endef

flat-targets-selftest:
	@mkdir -p $(FLAT_DIR)/selftest
	@$(call flat_targets_expect,targets_bad_floorplan,$(FLAT_BAD_FLOORPLAN) FLAT_BIST_LOG=$(FLAT_CASES)/bist_slow.log \
	    FLAT_PENDING=$(FLAT_CASES)/pending,$(FLAT_BAD_LINES))
	@$(call flat_targets_expect,targets_no_log,$(FLAT_BAD_FLOORPLAN) FLAT_BIST_LOG=$(FLAT_CASES)/absent.log \
	    FLAT_PENDING=$(FLAT_CASES)/pending,'ERROR   flat_targets routed could not run: missing input $(FLAT_CASES)/absent.log')
	@$(call flat_targets_expect,targets_stale_row,$(FLAT_BAD_FLOORPLAN) FLAT_BIST_LOG=$(FLAT_CASES)/bist_fast.log \
	    FLAT_PENDING=$(FLAT_CASES)/pending_bist,'ERROR   pending row bist_cycles is stale: met at every figure')

# The verdict over several sessions must see a stale row and a session that left no log
flat-verdict-selftest:
	@mkdir -p $(FLAT_DIR)/selftest
	@log=$(FLAT_DIR)/selftest/verdict.log; \
	if $(FLAT_VERDICT) flat_timing $(FLAT_CASES)/verdict/pending $(FLAT_CASES)/verdict func-SS func-FF bist-SS \
	    > $$log 2>&1; then echo "verdict: passed a stale row and a missing session"; exit 1; fi; \
	for line in 'ERROR   flat_timing: pending row flat_timing is stale, met in every session' \
	    'ERROR   flat_timing bist-SS: no log or exit status'; do \
	    if ! grep -q -F -- "$$line" $$log; then echo "verdict: no line '$$line'"; tail -n 5 $$log; exit 1; fi; \
	done; \
	echo "verdict: failed as it must"

# All three flat checks, each run to its end so that every figure is printed. FLAT_MAKEFILES names
# the files that hold these targets, for as long as the Makefile does not include them.
FLAT_MAKEFILES ?= Makefile
FLAT_MAKE = $(MAKE) --no-print-directory $(addprefix -f ,$(FLAT_MAKEFILES))

flat:
	@status=0; \
	$(FLAT_MAKE) flat-timing || status=1; \
	$(FLAT_MAKE) flat-clock || status=1; \
	$(FLAT_MAKE) flat-targets || status=1; \
	exit $$status

flat-selftest:
	@status=0; \
	$(FLAT_MAKE) flat-timing-selftest || status=1; \
	$(FLAT_MAKE) flat-clock-selftest || status=1; \
	$(FLAT_MAKE) flat-targets-selftest || status=1; \
	$(FLAT_MAKE) flat-verdict-selftest || status=1; \
	exit $$status
