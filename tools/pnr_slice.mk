# dvu_slice placement, routing and abstract views with laypnr
# Each stage reads the database of the one before and reruns only when its inputs change.

BUILD ?= build
SLICE_DIR ?= $(BUILD)/pnr/dvu_slice
SLICE_NETLIST ?= $(BUILD)/syn/dvu_slice/dvu_slice.v
SLICE_NETLIST_TARGET ?= synth-slice
SLICE_SDC ?= constraints/dvu_slice_func.sdc

ifdef SLICE_STAGE
# Inner call: one stage, with the flow's settings in its environment alone
FLOW_HOME ?= /opt/orfs/flow
include flow/slice/config.mk
export NETLIST = $(SLICE_NETLIST)
export SDC_FILE = $(SLICE_SDC)
export RESULTS_DIR = $(SLICE_DIR)
export REPORTS_DIR = $(SLICE_DIR)/reports
export IMAGE_DRAFT = $(SLICE_DIR)/placed_draft.png

.PHONY: slice-stage slice-draw slice-draw-routed slice-gds

slice-stage:
	@mkdir -p $(SLICE_DIR)/logs $(SLICE_DIR)/reports
	laypnr -threads 8 -no_splash -exit -log $(SLICE_DIR)/logs/$(SLICE_STAGE)$(if $(CORNER),_$(CORNER)).log \
	    flow/slice/$(SLICE_STAGE).tcl

# OpenROAD draws the picture from the DEF, since it cannot read this tool's database
slice-draw:
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/slice/image.tcl > $(SLICE_DIR)/logs/image.log 2>&1
	mkdir -p doc/images
	python3 flow/common/png_palette.py $(IMAGE_DRAFT) doc/images/dvu_slice_placed.png \
	    'dvu_slice placed, drawn from placed.def by flow/slice/image.tcl (make place-slice)'

slice-draw-routed:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(SLICE_DIR)/final.def IMAGE_DRAFT=$(SLICE_DIR)/routed_draft.png \
	    openroad -no_splash -exit flow/slice/image_routed.tcl > $(SLICE_DIR)/logs/image_routed.log 2>&1
	mkdir -p doc/images
	python3 flow/common/png_palette.py $(SLICE_DIR)/routed_draft.png doc/images/dvu_slice_routed.png \
	    'dvu_slice routed, drawn from final.def by flow/slice/image_routed.tcl (make finish-slice)'

# KLayout merges the cells' layouts into the routed DEF
slice-gds:
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/slice/merge_gds.py \
	    -rd def=$(SLICE_DIR)/final.def -rd out=$(SLICE_DIR)/final.gds -rd platform=$(PLATFORM_DIR) \
	    -rd lefs="$(ADDITIONAL_LEFS)" > $(SLICE_DIR)/logs/merge_gds.log 2>&1 || \
	    { tail -20 $(SLICE_DIR)/logs/merge_gds.log; exit 1; }
	tail -3 $(SLICE_DIR)/logs/merge_gds.log

else

SLICE_RUN = $(MAKE) --no-print-directory -f tools/pnr_slice.mk SLICE_DIR=$(SLICE_DIR) \
    SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SDC=$(SLICE_SDC)
SLICE_COMMON = tools/pnr_slice.mk flow/slice/config.mk flow/common/platform.tcl \
    $(SLICE_SDC) constraints/dvu_slice_common.tcl

.PHONY: place-slice abstract-slice slice-floorplan slice-stitch slice-image slice-scan-selftest \
    cts-slice route-slice eco-slice finish-slice views-slice slice-route-selftest

slice-floorplan: $(SLICE_NETLIST_TARGET)
	scripts/run_stage $(SLICE_DIR)/stamps/2_floorplan "$(SLICE_RUN) slice-stage SLICE_STAGE=floorplan" \
	    $(SLICE_NETLIST) $(SLICE_COMMON) flow/common/scan_swap.tcl flow/common/scan_stitch.tcl \
	    flow/slice/floorplan.tcl \
	    flow/slice/macros.tcl flow/slice/pins.tcl flow/slice/port_registers.tcl flow/slice/pdn.tcl

slice-stitch: slice-floorplan
	scripts/run_stage $(SLICE_DIR)/stamps/3_1_stitch "$(SLICE_RUN) slice-stage SLICE_STAGE=stitch" \
	    $(SLICE_DIR)/2_floorplan.odb $(SLICE_COMMON) flow/common/scan_stitch.tcl flow/slice/stitch.tcl

place-slice: slice-stitch
	scripts/run_stage $(SLICE_DIR)/stamps/3_2_place "$(SLICE_RUN) slice-stage SLICE_STAGE=place" \
	    $(SLICE_DIR)/3_1_stitch.odb $(SLICE_COMMON) flow/common/scan_stitch.tcl flow/common/report.tcl \
	    flow/slice/place.tcl
	$(MAKE) --no-print-directory -f tools/pnr_slice.mk SLICE_DIR=$(SLICE_DIR) slice-image

slice-image:
	scripts/run_stage $(SLICE_DIR)/stamps/image "$(SLICE_RUN) slice-draw SLICE_STAGE=image" \
	    $(SLICE_DIR)/placed.def tools/pnr_slice.mk flow/slice/image.tcl flow/common/png_palette.py

# Each corner's view is written in a session of its own
abstract-slice: place-slice
	scripts/run_stage $(SLICE_DIR)/stamps/abstract \
	    "$(SLICE_RUN) slice-stage SLICE_STAGE=abstract CORNER=SS && \
	     $(SLICE_RUN) slice-stage SLICE_STAGE=abstract CORNER=TT && \
	     $(SLICE_RUN) slice-stage SLICE_STAGE=abstract CORNER=FF" \
	    $(SLICE_DIR)/placed.odb $(SLICE_COMMON) flow/slice/abstract.tcl

cts-slice: place-slice
	scripts/run_stage $(SLICE_DIR)/stamps/4_cts "$(SLICE_RUN) slice-stage SLICE_STAGE=cts" \
	    $(SLICE_DIR)/placed.odb $(SLICE_COMMON) flow/common/report.tcl flow/common/scan_stitch.tcl \
	    flow/slice/clock.tcl flow/slice/cts.tcl

route-slice: cts-slice
	scripts/run_stage $(SLICE_DIR)/stamps/5_route "$(SLICE_RUN) slice-stage SLICE_STAGE=route" \
	    $(SLICE_DIR)/4_cts.odb $(SLICE_COMMON) flow/common/report.tcl flow/slice/clock.tcl \
	    flow/slice/route_checks.tcl flow/slice/route.tcl

# Clock-pin slew at TT mended on the routed database, then setup and hold judged again
eco-slice: route-slice
	scripts/run_stage $(SLICE_DIR)/stamps/5_eco \
	    "$(SLICE_RUN) slice-stage SLICE_STAGE=eco && $(SLICE_RUN) slice-stage SLICE_STAGE=eco_check" \
	    $(SLICE_DIR)/5_route.odb $(SLICE_COMMON) flow/common/report.tcl flow/slice/clock.tcl \
	    flow/slice/route_checks.tcl flow/slice/eco.tcl flow/slice/eco_check.tcl

finish-slice: eco-slice
	scripts/run_stage $(SLICE_DIR)/stamps/6_finish \
	    "$(SLICE_RUN) slice-stage SLICE_STAGE=finish && $(SLICE_RUN) slice-gds SLICE_STAGE=gds && \
	     $(SLICE_RUN) slice-draw-routed SLICE_STAGE=image" \
	    $(SLICE_DIR)/5_eco.odb $(SLICE_COMMON) flow/slice/finish.tcl flow/slice/merge_gds.py \
	    flow/slice/image_routed.tcl flow/common/png_palette.py

# Each corner's view is written in a session of its own, from the routed database
views-slice: finish-slice
	scripts/run_stage $(SLICE_DIR)/stamps/7_views \
	    "$(SLICE_RUN) slice-stage SLICE_STAGE=views CORNER=SS && \
	     $(SLICE_RUN) slice-stage SLICE_STAGE=views CORNER=TT && \
	     $(SLICE_RUN) slice-stage SLICE_STAGE=views CORNER=FF" \
	    $(SLICE_DIR)/final.odb $(SLICE_COMMON) flow/slice/views.tcl

# The chain check must fail on a chain with a cut scan input
slice-scan-selftest:
	$(SLICE_RUN) slice-stage SLICE_STAGE=scan_selftest

# The router's marker count must see a marker and refuse a missing report
slice-route-selftest:
	$(SLICE_RUN) slice-stage SLICE_STAGE=route_selftest

endif
