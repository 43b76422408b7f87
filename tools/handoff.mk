# Hand-off views of both routed levels, each session a laypnr run

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_ROWS = $(HANDOFF_WORK)/rows.txt
HANDOFF_SLICE_DIR ?= $(BUILD)/pnr/dvu_slice
HANDOFF_TOP_DIR ?= $(BUILD)/pnr/dvu
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift capture bist
HANDOFF_LAYPNR = laypnr -threads $(HANDOFF_THREADS) -no_splash -exit

ifdef HANDOFF_LEVEL
# Inner call: one session, with the level's flow settings in its environment
include flow/$(if $(filter dvu_slice,$(HANDOFF_LEVEL)),slice,top)/config.mk
export HANDOFF_LEVEL
export SLICE_VIEWS

.PHONY: handoff-session

handoff-session:
	@mkdir -p $(HANDOFF_WORK)/logs
	@$(HANDOFF_LAYPNR) flow/handoff/$(HANDOFF_SCRIPT).tcl > $(HANDOFF_WORK)/logs/$(HANDOFF_LOG).log 2>&1 || \
	    { tail -n 20 $(HANDOFF_WORK)/logs/$(HANDOFF_LOG).log; echo "handoff: $(HANDOFF_LOG) failed"; exit 1; }
	@grep -h '^handoff:' $(HANDOFF_WORK)/logs/$(HANDOFF_LOG).log

else

HANDOFF_SESSION = $(MAKE) --no-print-directory -f tools/handoff.mk BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) \
    HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) SLICE_DIR=$(HANDOFF_SLICE_DIR) handoff-session

# The top reads the slice through the views that its own flow read
HANDOFF_SLICE_VIEWS = $(HANDOFF_SLICE_DIR)/routed

handoff_database = $(if $(filter dvu_slice,$(1)),$(HANDOFF_SLICE_DIR),$(HANDOFF_TOP_DIR))/final.odb

# One manifest row: file under HANDOFF_DIR, level, view, corner or mode, command
define handoff_record
printf '%s|%s|%s|%s|%s\n' '$(1)' '$(2)' '$(3)' '$(4)' '$(5)' >> $(HANDOFF_ROWS)
endef

define handoff_missing
for file in $(1); do \
    if [ ! -s $$file ]; then echo "handoff: missing input $$file, run make route first"; exit 1; fi; done
endef

# Level, corner
define handoff_parasitics
HANDOFF_LEVEL=$(1) CORNER=$(2) HANDOFF_DB=$(call handoff_database,$(1)) \
    HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) $(HANDOFF_SESSION) \
    HANDOFF_SCRIPT=parasitics HANDOFF_LOG=$(1)_parasitics_$(2) && \
$(call handoff_record,$(1)/$(1)_$(2).spef,$(1),SPEF,$(2),CORNER=$(2) $(HANDOFF_LAYPNR) flow/handoff/parasitics.tcl on $(call handoff_database,$(1)))
endef

# Level, mode
define handoff_sdc
HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_DB=$(call handoff_database,$(1)) \
    HANDOFF_SOURCE_SDC=constraints/$(1)_$(2).sdc HANDOFF_SPEF_PREFIX=$(HANDOFF_DIR)/$(1)/$(1) \
    HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) $(HANDOFF_SESSION) \
    HANDOFF_SCRIPT=sdc HANDOFF_LOG=$(1)_sdc_$(2) && \
$(call handoff_record,$(1)/$(1)_$(2).sdc,$(1),SDC,$(2),$(HANDOFF_LAYPNR) flow/handoff/sdc.tcl: constraints/$(1)_$(2).sdc read on the routed level with its SPEF at SS TT and FF then write_sdc)
endef

# Corner; the LEF comes with the SS session
define handoff_top_views
HANDOFF_LEVEL=dvu CORNER=$(1) HANDOFF_DB=$(HANDOFF_TOP_DIR)/final.odb \
    HANDOFF_VIEWS_SDC=$(HANDOFF_WORK)/dvu_func_views.sdc HANDOFF_SPEF=$(HANDOFF_DIR)/dvu/dvu_$(1).spef \
    HANDOFF_LIB=$(HANDOFF_DIR)/dvu/dvu_$(1).lib HANDOFF_REPORT=$(HANDOFF_WORK)/dvu_latency_$(1).rpt \
    $(if $(filter SS,$(1)),HANDOFF_LEF=$(HANDOFF_DIR)/dvu/dvu.lef) SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) \
    $(HANDOFF_SESSION) HANDOFF_SCRIPT=views HANDOFF_LOG=dvu_views_$(1) && \
$(call handoff_record,dvu/dvu_$(1).lib,dvu,Liberty,$(1),CORNER=$(1) $(HANDOFF_LAYPNR) flow/handoff/views.tcl on the func SDC without its set_driving_cell lines and the $(1) SPEF)
endef

# Level, mode, slice views: the session must end with its closing line and print no warning
# or error but laypnr's note that no LEF was read (LPN-0068)
define handoff_check
HANDOFF_LEVEL=$(1) HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
    SLICE_VIEWS=$(HANDOFF_DIR)/dvu_slice $(HANDOFF_SESSION) HANDOFF_SCRIPT=check_sdc \
    HANDOFF_LOG=check_$(1)_$(2) > /dev/null 2>&1; \
log=$(HANDOFF_WORK)/logs/check_$(1)_$(2).log; \
grep -h -E '^(FAIL|note)' $$log; \
grep -h -E '\[(WARNING|ERROR)|^Error|^Warning' $$log | grep -v 'LPN-0068' > $$log.messages; \
cat $$log.messages; \
if grep -q '^checked ' $$log && ! grep -q '^FAIL' $$log && [ ! -s $$log.messages ]; then \
    echo "PASS    $$(grep -h '^checked ' $$log)"; \
else echo "FAIL    $(1) $(2) constraints (log $$log)"; status=1; fi
endef

.PHONY: handoff handoff-slice handoff-top handoff-manifest handoff-check handoff-check-selftest

# The views are written from the layout in the build, which make route leaves
handoff:
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_WORK)
	@$(MAKE) --no-print-directory -f tools/handoff.mk BUILD=$(BUILD) HANDOFF_DIR=$(HANDOFF_DIR) handoff-slice
	@$(MAKE) --no-print-directory -f tools/handoff.mk BUILD=$(BUILD) HANDOFF_DIR=$(HANDOFF_DIR) handoff-top
	@$(MAKE) --no-print-directory -f tools/handoff.mk BUILD=$(BUILD) HANDOFF_DIR=$(HANDOFF_DIR) handoff-manifest
	@$(MAKE) --no-print-directory -f tools/handoff.mk BUILD=$(BUILD) HANDOFF_DIR=$(HANDOFF_DIR) handoff-check

handoff-slice:
	@$(call handoff_missing,$(addprefix $(HANDOFF_SLICE_DIR)/,final.gds final.v final.odb routed/dvu_slice.lef \
	    $(foreach corner,$(HANDOFF_CORNERS),routed/dvu_slice_$(corner).lib)))
	@mkdir -p $(HANDOFF_DIR)/dvu_slice
	@cp $(HANDOFF_SLICE_DIR)/final.gds $(HANDOFF_DIR)/dvu_slice/dvu_slice.gds
	@$(call handoff_record,dvu_slice/dvu_slice.gds,dvu_slice,GDS,-,copy of $(HANDOFF_SLICE_DIR)/final.gds from make finish-slice)
	@cp $(HANDOFF_SLICE_DIR)/final.v $(HANDOFF_DIR)/dvu_slice/dvu_slice.v
	@$(call handoff_record,dvu_slice/dvu_slice.v,dvu_slice,netlist with scan,-,copy of $(HANDOFF_SLICE_DIR)/final.v from make finish-slice)
	@cp $(HANDOFF_SLICE_DIR)/routed/dvu_slice.lef $(HANDOFF_DIR)/dvu_slice/dvu_slice.lef
	@$(call handoff_record,dvu_slice/dvu_slice.lef,dvu_slice,LEF,-,copy of $(HANDOFF_SLICE_DIR)/routed/dvu_slice.lef from make views-slice: CORNER=SS laypnr flow/slice/views.tcl)
	@$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_SLICE_DIR)/routed/dvu_slice_$(corner).lib $(HANDOFF_DIR)/dvu_slice/ && \
	    $(call handoff_record,dvu_slice/dvu_slice_$(corner).lib,dvu_slice,Liberty,$(corner),copy of $(HANDOFF_SLICE_DIR)/routed/dvu_slice_$(corner).lib from make views-slice: CORNER=$(corner) laypnr flow/slice/views.tcl) && ) true
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_parasitics,dvu_slice,$(corner)) && ) true
	@$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,dvu_slice,$(mode)) && ) true

handoff-top:
	@$(call handoff_missing,$(addprefix $(HANDOFF_TOP_DIR)/,final.gds final.v final.odb))
	@mkdir -p $(HANDOFF_DIR)/dvu
	@cp $(HANDOFF_TOP_DIR)/final.gds $(HANDOFF_DIR)/dvu/dvu.gds
	@$(call handoff_record,dvu/dvu.gds,dvu,GDS,-,copy of $(HANDOFF_TOP_DIR)/final.gds from make finish-top)
	@cp $(HANDOFF_TOP_DIR)/final.v $(HANDOFF_DIR)/dvu/dvu.v
	@$(call handoff_record,dvu/dvu.v,dvu,netlist with scan,-,copy of $(HANDOFF_TOP_DIR)/final.v from make finish-top)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_parasitics,dvu,$(corner)) && ) true
	@$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,dvu,$(mode)) && ) true
	@grep -v '^set_driving_cell ' $(HANDOFF_DIR)/dvu/dvu_func.sdc > $(HANDOFF_WORK)/dvu_func_views.sdc
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_top_views,$(corner)) && ) true
	@$(call handoff_record,dvu/dvu.lef,dvu,LEF,-,CORNER=SS $(HANDOFF_LAYPNR) flow/handoff/views.tcl then write_abstract_lef)

handoff-manifest:
	@tclsh scripts/handoff_manifest.tcl $(HANDOFF_DIR) $(HANDOFF_ROWS) $(HANDOFF_DIR)/manifest.txt

# Each level's netlist and each SDC from the hand-off folder, with the kit's Liberty and the
# slice's from the same folder
HANDOFF_CHECK_LEVELS ?= dvu_slice dvu

handoff-check:
	@status=0; \
	$(foreach level,$(HANDOFF_CHECK_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_check,$(level),$(mode)); )) \
	exit $$status

# The check must refuse an SDC that sources another file, one with a port that matches
# nothing and one that leaves outputs unconstrained
HANDOFF_BAD = $(HANDOFF_WORK)/bad

handoff-check-selftest:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/dvu_slice
	@ln -s $(abspath $(HANDOFF_DIR))/dvu_slice/dvu_slice.v $(HANDOFF_BAD)/dvu_slice/dvu_slice.v
	@cp constraints/dvu_slice_func.sdc $(HANDOFF_BAD)/dvu_slice/dvu_slice_func.sdc
	@{ cat $(HANDOFF_DIR)/dvu_slice/dvu_slice_func.sdc; \
	   echo 'set_false_path -from [get_ports cfg_nowhere]'; } > $(HANDOFF_BAD)/dvu_slice/dvu_slice_shift.sdc
	@grep -v '^set_output_delay ' $(HANDOFF_DIR)/dvu_slice/dvu_slice_capture.sdc > $(HANDOFF_BAD)/dvu_slice/dvu_slice_capture.sdc
	@status=0; \
	for case in 'func|runs .source' 'shift|cfg_nowhere' 'capture|unconstrained endpoints'; do \
	    mode=$${case%%|*}; line=$${case#*|}; \
	    if $(MAKE) --no-print-directory -f tools/handoff.mk BUILD=$(BUILD) HANDOFF_DIR=$(HANDOFF_BAD) \
	        HANDOFF_MODES=$$mode HANDOFF_CHECK_LEVELS=dvu_slice handoff-check \
	        > $(HANDOFF_BAD)/$$mode.out 2>&1; then \
	        echo "handoff-check-selftest: $$mode passed a bad SDC"; status=1; \
	    elif ! grep -q -E -- "$$line" $(HANDOFF_BAD)/$$mode.out; then \
	        echo "handoff-check-selftest: $$mode failed without '$$line'"; tail -n 5 $(HANDOFF_BAD)/$$mode.out; status=1; \
	    else echo "handoff-check-selftest: $$mode fails as it must ($$(grep -h -m 1 -E -- "$$line" $(HANDOFF_BAD)/$$mode.out))"; fi; \
	done; \
	exit $$status

endif
