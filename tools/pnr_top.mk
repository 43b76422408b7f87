# Top level (dvu) from the floorplan to the routed GDS, run by laypnr.
# Each stage reads the database of the one before and reruns only when its inputs change.

BUILD ?= build
PNR_TOP_DIR ?= $(BUILD)/pnr/dvu
PNR_TOP_NETLIST ?= $(BUILD)/syn/dvu/dvu.v
PNR_TOP_SDC ?= constraints/dvu_func.sdc
PNR_SLICE_DIR ?= $(BUILD)/pnr/dvu_slice

# Six threads, fixed, so that run times compare between runs
PNR_TOP_THREADS := 6

# The slice's routed views, its clock summary and its GDS
PNR_SLICE_VIEWS = $(PNR_SLICE_DIR)/routed
PNR_SLICE_CLOCKS = $(PNR_SLICE_DIR)/reports/6_clocks.clocks.txt
PNR_SLICE_GDS = $(PNR_SLICE_DIR)/final.gds

ifdef TOP_STAGE
# Inner call: one stage with the flow's settings in its environment
include flow/top/config.mk
export RESULTS_DIR = $(PNR_TOP_DIR)
export NETLIST = $(PNR_TOP_NETLIST)
export SDC_FILE = $(PNR_TOP_SDC)
export SLICE_DIR = $(PNR_SLICE_DIR)
export SLICE_VIEWS = $(PNR_SLICE_VIEWS)
export SLICE_CLOCK_SUMMARY = $(PNR_SLICE_CLOCKS)
export TRUNK_ROUTING_TCL = tools/pnr_top_trunk.tcl
export REPAIR_SETTINGS_TCL = tools/pnr_top_repair.tcl

.PHONY: top-stage top-gds top-picture

top-stage:
	mkdir -p $(RESULTS_DIR)
	laypnr -threads $(PNR_TOP_THREADS) -no_splash -exit \
	    -log $(RESULTS_DIR)/$(TOP_STAGE).log flow/top/$(TOP_STAGE).tcl

# KLayout merges the cells', the slice's and the kit's layouts into the routed DEF
top-gds:
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/top/merge_gds.py \
	    -rd def=$(RESULTS_DIR)/final.def -rd out=$(RESULTS_DIR)/final.gds -rd platform=$(PLATFORM_DIR) \
	    -rd lefs="$(ADDITIONAL_LEFS)" -rd slice_gds=$(PNR_SLICE_GDS) > $(RESULTS_DIR)/merge_gds.log 2>&1 || \
	    { tail -20 $(RESULTS_DIR)/merge_gds.log; exit 1; }
	tail -3 $(RESULTS_DIR)/merge_gds.log

# OpenROAD draws the picture from the DEF, since it cannot read laypnr's database
top-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS_DIR)/final.def PICTURE_FILE=$(RESULTS_DIR)/routed_draft.png \
	    openroad -no_splash -exit flow/top/picture_routed.tcl > $(RESULTS_DIR)/picture_routed.log 2>&1 || \
	    { tail -20 $(RESULTS_DIR)/picture_routed.log; exit 1; }
	mkdir -p doc/images
	python3 flow/common/png_palette.py $(RESULTS_DIR)/routed_draft.png doc/images/dvu_routed.png \
	    'dvu routed, drawn from final.def by flow/top/picture_routed.tcl (make finish-top)'

else

PNR_TOP_STAGE = $(MAKE) --no-print-directory -f tools/pnr_top.mk \
    PNR_TOP_DIR=$(PNR_TOP_DIR) PNR_TOP_NETLIST=$(PNR_TOP_NETLIST) \
    PNR_TOP_SDC=$(PNR_TOP_SDC) PNR_SLICE_DIR=$(PNR_SLICE_DIR) TOP_STAGE=
PNR_TOP_COMMON = flow/top/config.mk flow/top/views.tcl tools/pnr_top.mk tools/pnr_top_trunk.tcl

.PHONY: floorplan-top scan-top place-top cts-top route-top finish-top top-route-selftest

# The slice's routed views come first, from its own targets
floorplan-top: views-slice
	scripts/run_stage $(PNR_TOP_DIR)/floorplan.stamp "$(PNR_TOP_STAGE)floorplan top-stage" \
	    $(PNR_TOP_NETLIST) $(PNR_SLICE_VIEWS)/dvu_slice.lef $(PNR_SLICE_VIEWS)/dvu_slice_SS.lib $(PNR_TOP_COMMON) \
	    flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/trunk.tcl

scan-top: floorplan-top
	scripts/run_stage $(PNR_TOP_DIR)/scan.stamp "$(PNR_TOP_STAGE)scan top-stage" \
	    $(PNR_TOP_DIR)/floorplan.odb $(PNR_TOP_COMMON) flow/top/scan.tcl flow/common/scan_swap.tcl

place-top: scan-top
	scripts/run_stage $(PNR_TOP_DIR)/place.stamp "$(PNR_TOP_STAGE)place top-stage" \
	    $(PNR_TOP_DIR)/scan.odb $(PNR_SLICE_VIEWS)/dvu_slice_SS.lib $(PNR_TOP_SDC) constraints/dvu_common.tcl \
	    $(PNR_TOP_COMMON) flow/top/place.tcl flow/common/scan_stitch.tcl

cts-top: place-top
	scripts/run_stage $(PNR_TOP_DIR)/cts.stamp "$(PNR_TOP_STAGE)cts top-stage" \
	    $(PNR_TOP_DIR)/placed.odb $(PNR_SLICE_VIEWS)/dvu_slice_SS.lib $(PNR_SLICE_VIEWS)/dvu_slice_FF.lib \
	    $(PNR_SLICE_CLOCKS) $(PNR_TOP_SDC) constraints/dvu_common.tcl $(PNR_TOP_COMMON) \
	    tools/pnr_top_repair.tcl flow/top/clock.tcl flow/top/cts.tcl

route-top: cts-top
	scripts/run_stage $(PNR_TOP_DIR)/route.stamp "$(PNR_TOP_STAGE)route top-stage" \
	    $(PNR_TOP_DIR)/cts.odb $(PNR_SLICE_VIEWS)/dvu_slice_SS.lib $(PNR_SLICE_VIEWS)/dvu_slice_FF.lib \
	    $(PNR_SLICE_CLOCKS) $(PNR_TOP_SDC) constraints/dvu_common.tcl $(PNR_TOP_COMMON) \
	    tools/pnr_top_repair.tcl flow/top/clock.tcl flow/top/route_checks.tcl flow/top/route.tcl

finish-top: route-top
	scripts/run_stage $(PNR_TOP_DIR)/finish.stamp \
	    "$(PNR_TOP_STAGE)finish top-stage && $(PNR_TOP_STAGE)gds top-gds && $(PNR_TOP_STAGE)picture top-picture" \
	    $(PNR_TOP_DIR)/routed.odb $(PNR_SLICE_VIEWS)/dvu_slice_SS.lib $(PNR_SLICE_VIEWS)/dvu_slice_FF.lib \
	    $(PNR_SLICE_CLOCKS) $(PNR_SLICE_GDS) $(PNR_TOP_SDC) constraints/dvu_common.tcl $(PNR_TOP_COMMON) \
	    tools/pnr_top_repair.tcl flow/top/clock.tcl flow/top/finish.tcl flow/top/merge_gds.py flow/top/picture_routed.tcl \
	    flow/common/png_palette.py

# The marker count must find a planted marker and refuse a report it cannot read
top-route-selftest:
	$(PNR_TOP_STAGE)route_selftest top-stage

endif
