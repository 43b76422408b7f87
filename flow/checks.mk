# Pictures and the floorplan check of both levels' placed designs, with the open tools

PNR_TOP_DIR ?= build/pnr/dvu
PNR_TOP_SDC ?= constraints/dvu_func.sdc
PNR_SLICE_DIR ?= build/pnr/dvu_slice

.PHONY: picture-top check-floorplan check-floorplan-top check-floorplan-slice check-floorplan-bad

picture-top: place-top
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    ADDITIONAL_LEFS="$(foreach m,fakeram7_256x32 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lef/$(m).lef) $(PNR_SLICE_DIR)/routed/dvu_slice.lef" \
	    PICTURE_DEF=$(PNR_TOP_DIR)/placed.def PICTURE_FILE=doc/images/dvu_placed.png PICTURE_RESOLUTION=0.3 \
	    openroad -no_splash -exit flow/top/picture.tcl

# Floorplan and scan targets of both levels' placed designs
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECK_CELL_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach kind,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
    $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(kind)))
CHECK_TOP = CHECK_LEVEL=dvu CHECK_DEF=$(PNR_TOP_DIR)/placed.def CHECK_CONFIG=flow/top/config.mk \
    CHECK_GUIDE=$(PNR_TOP_DIR)/trunk.guide CHECK_SDC=$(PNR_TOP_SDC) \
    CHECK_LEFS="$(CHECK_CELL_LEFS) $(foreach m,fakeram7_256x32 fakeram_256x64,$(CHECK_PLATFORM)/lef/$(m).lef) $(PNR_SLICE_DIR)/routed/dvu_slice.lef" \
    CHECK_LIBS="$(CHECK_CELL_LIBS) $(foreach m,fakeram7_256x32 fakeram_256x64,$(CHECK_PLATFORM)/lib/NLDM/$(m).lib) $(PNR_SLICE_DIR)/routed/dvu_slice_SS.lib"
CHECK_SLICE = CHECK_LEVEL=dvu_slice CHECK_DEF=$(PNR_SLICE_DIR)/placed.def CHECK_CONFIG=flow/slice/config.mk \
    CHECK_SDC=constraints/dvu_slice_func.sdc \
    CHECK_LEFS="$(CHECK_CELL_LEFS) $(foreach m,fakeram7_128x64 fakeram_256x128,$(CHECK_PLATFORM)/lef/$(m).lef)" \
    CHECK_LIBS="$(CHECK_CELL_LIBS) $(foreach m,fakeram7_128x64 fakeram_256x128,$(CHECK_PLATFORM)/lib/NLDM/$(m).lib)"
CHECK_RUN = openroad -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-top:
	$(CHECK_TOP) $(CHECK_RUN)

check-floorplan-slice:
	$(CHECK_SLICE) $(CHECK_RUN)

check-floorplan:
	@status=0; \
	$(CHECK_TOP) $(CHECK_RUN) || status=1; \
	$(CHECK_SLICE) $(CHECK_RUN) || status=1; \
	exit $$status

# The check must fail on a known bad floorplan, with a line for each planted fault
CHECK_BAD = tests/cases/floorplan_bad
CHECK_BAD_LINES = 'macro u_tenant_table is rotated' 'slice u_slice1 is R0, not MX' 'west channel is 20.02 um' \
    'aspect 1.00' 'pin grant_valid is on the west edge' 'pin clk at x 150.0' 'flops are not scan flops' \
    'chain 0 breaks' 'MAX_ROUTING_LAYER is M8' 'slice abstract uses layers above M6' \
    'clk runs horizontal on M7' 'clk_root is not routed' 'r0/VDD is not on a supply net' 'FAIL constraints:'

check-floorplan-bad:
	mkdir -p $(PNR_TOP_DIR)/check_bad
	cp $(CHECK_BAD)/dvu.def $(PNR_TOP_DIR)/check_bad/dvu.def
	@if CHECK_LEVEL=dvu CHECK_DEF=$(PNR_TOP_DIR)/check_bad/dvu.def CHECK_CONFIG=$(CHECK_BAD)/config.mk \
	    CHECK_GUIDE=$(CHECK_BAD)/trunk.guide CHECK_SDC=$(CHECK_BAD)/dvu.sdc \
	    CHECK_LEFS="$(CHECK_CELL_LEFS) $(foreach m,fakeram7_256x32 fakeram_256x64,$(CHECK_PLATFORM)/lef/$(m).lef) $(CHECK_BAD)/dvu_slice.lef" \
	    CHECK_LIBS="$(CHECK_CELL_LIBS) $(foreach m,fakeram7_256x32 fakeram_256x64,$(CHECK_PLATFORM)/lib/NLDM/$(m).lib)" \
	    $(CHECK_RUN) > $(PNR_TOP_DIR)/check_bad/check.log 2>&1; then \
	    echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; fi
	@missing=0; for line in $(CHECK_BAD_LINES); do \
	    if ! grep -q -F -- "$$line" $(PNR_TOP_DIR)/check_bad/check.log; then \
	        echo "check-floorplan-bad: no line '$$line'"; missing=1; fi; done; \
	grep '^FAIL' $(PNR_TOP_DIR)/check_bad/check.log; \
	if [ $$missing -ne 0 ]; then exit 1; fi; \
	echo "check-floorplan-bad: every planted fault was reported"
