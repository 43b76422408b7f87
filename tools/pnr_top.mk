# Top level (dvu) through placement, run by laypnr.
# Each stage reads the database of the one before and reruns only when its inputs change.

PNR_TOP_DIR ?= build/pnr/dvu
PNR_TOP_THREADS ?= 4
PNR_TOP_NETLIST ?= build/syn/dvu/dvu.v
PNR_TOP_SDC ?= constraints/dvu_func.sdc
PNR_SLICE_DIR ?= build/pnr/dvu_slice

ifdef TOP_STAGE
# Inner call: one stage with the flow's settings in its environment
include flow/top/config.mk
export RESULTS_DIR = $(PNR_TOP_DIR)
export NETLIST = $(PNR_TOP_NETLIST)
export SDC_FILE = $(PNR_TOP_SDC)
export SLICE_DIR = $(PNR_SLICE_DIR)
export TRUNK_ROUTING_TCL = tools/pnr_top_trunk.tcl

.PHONY: top-stage
top-stage:
	mkdir -p $(RESULTS_DIR)
	laypnr -threads $(PNR_TOP_THREADS) -no_splash -exit \
	    -log $(RESULTS_DIR)/$(TOP_STAGE).log flow/top/$(TOP_STAGE).tcl

else

PNR_TOP_STAGE = $(MAKE) --no-print-directory -f tools/pnr_top.mk \
    PNR_TOP_DIR=$(PNR_TOP_DIR) PNR_TOP_NETLIST=$(PNR_TOP_NETLIST) \
    PNR_TOP_SDC=$(PNR_TOP_SDC) PNR_SLICE_DIR=$(PNR_SLICE_DIR) top-stage TOP_STAGE=
PNR_TOP_COMMON = flow/top/config.mk flow/top/views.tcl tools/pnr_top.mk

.PHONY: floorplan-top scan-top place-top

floorplan-top:
	scripts/run_stage $(PNR_TOP_DIR)/floorplan.stamp "$(PNR_TOP_STAGE)floorplan" \
	    $(PNR_TOP_NETLIST) $(PNR_SLICE_DIR)/dvu_slice.lef $(PNR_SLICE_DIR)/dvu_slice_SS.lib $(PNR_TOP_COMMON) \
	    flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/trunk.tcl tools/pnr_top_trunk.tcl

scan-top: floorplan-top
	scripts/run_stage $(PNR_TOP_DIR)/scan.stamp "$(PNR_TOP_STAGE)scan" \
	    $(PNR_TOP_DIR)/floorplan.odb $(PNR_TOP_COMMON) flow/top/scan.tcl flow/common/scan_swap.tcl

place-top: scan-top
	scripts/run_stage $(PNR_TOP_DIR)/place.stamp "$(PNR_TOP_STAGE)place" \
	    $(PNR_TOP_DIR)/scan.odb $(PNR_SLICE_DIR)/dvu_slice_SS.lib $(PNR_TOP_SDC) constraints/dvu_common.tcl $(PNR_TOP_COMMON) \
	    flow/top/place.tcl flow/common/scan_stitch.tcl


endif
