# Equivalence with eqcheck: each level's last netlist against its RTL
ifndef EQ_DIR
# eqcheck refuses paths through a symbolic link and inputs in its working folder, so each job
# runs in the real folder under the build cache with its inputs in in/.
EQ_DIR := $(shell readlink -f $(BUILD))/eq
EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS := $(foreach vt,RVT LVT SLVT, \
	$(EQ_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(EQ_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(EQ_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(foreach macro,fakeram7_128x64 fakeram_256x128 fakeram7_256x32 fakeram_256x64,$(EQ_LIB_DIR)/$(macro).lib)
EQ_COMMA := ,
EQ_EMPTY :=
EQ_SPACE := $(EQ_EMPTY) $(EQ_EMPTY)
EQ_LIB_LIST := $(subst $(EQ_SPACE),$(EQ_COMMA)$(EQ_SPACE),$(strip $(EQ_LIBS)))

# The proof runs in two steps: the synthesized netlist against the RTL, with the
# synthesis hints, and the flow's last netlist against the synthesized one, register
# by register. Against the RTL directly the placed slice stayed undecided after 13
# minutes, because scan and repair leave the hints behind; the two steps take about
# a minute.
EQ_SLICE_NETLIST ?= $(BUILD)/syn/dvu_slice/dvu_slice.v
EQ_TOP_NETLIST ?= $(BUILD)/syn/dvu/dvu.v
EQ_SLICE_LAST ?= $(BUILD)/pnr/dvu_slice/final.v
EQ_TOP_LAST ?= $(BUILD)/pnr/dvu/final.v

EQ_SLICE_RTL := $(sort $(wildcard rtl/common/*.v rtl/slice/*.v))

# The top's reference reads the clock-gate wrapper as the one ICG cell that synthesis put in its
# place. Against the wrapper's latch the checker found no relation for the top's registers in
# 17 minutes, and with the cell it proves them in seconds. The slice is proved against the
# wrapper as written.
EQ_TOP_RTL := $(filter-out rtl/common/dvu_clock_gate.v,$(sort $(wildcard rtl/common/*.v rtl/top/*.v))) \
	rtl/slice/dvu_slice.v $(BUILD)/syn/dvu/dvu_clock_gate.v

# Scan outputs come off both designs, and scan_en is held at 0 by the job, since the flow
# stitches chains that the RTL lacks.
define eq_command
rm -rf $(EQ_DIR)/$(1)/in $(EQ_DIR)/$(1)/out && mkdir -p $(EQ_DIR)/$(1)/in $(EQ_DIR)/$(1)/out && \
echo 'eqcheck $(1): $(2)' && \
gatesyn ref --top $(1) --threads 4 $(addprefix --lib ,$(EQ_LIBS)) -I rtl $(3) --remove-port scan_out \
    -o $(EQ_DIR)/$(1)/in/ref.v --findings $(EQ_DIR)/$(1)/in/ref.findings $(4) > $(EQ_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/$(1)/ref.log; exit 1; }; \
tools/eqcheck_drop_port.py $(2) $(1) scan_out $(EQ_DIR)/$(1)/in/net.v && \
cp -r $(BUILD)/syn/$(1)/hints $(EQ_DIR)/$(1)/in/hints && \
sed 's|@LIBRARIES@|$(EQ_LIB_LIST)|' tools/eqcheck_$(1).yaml > $(EQ_DIR)/$(1)/job.yaml && \
cd $(EQ_DIR)/$(1) && { eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }; } && \
grep 'Verdict' run.log
endef

# The last netlist against the synthesized one, scan outputs off both and scan_en held
define eq_layout_command
rm -rf $(EQ_DIR)/$(1)_layout/in $(EQ_DIR)/$(1)_layout/out && mkdir -p $(EQ_DIR)/$(1)_layout/in $(EQ_DIR)/$(1)_layout/out && \
echo 'eqcheck $(1): $(3) against $(2)' && \
tools/eqcheck_drop_port.py $(2) $(1) scan_out $(EQ_DIR)/$(1)_layout/in/synth.v && \
tools/eqcheck_drop_port.py $(3) $(1) scan_out $(EQ_DIR)/$(1)_layout/in/last.v && \
cp $(EQ_DIR)/$(1)/in/ref.v.boxes $(EQ_DIR)/$(1)_layout/in/boxes.v && \
sed 's|@LIBRARIES@|$(EQ_LIB_LIST)|; s|@TOP@|$(1)|; s|@CLOCKS@|$(4)|' tools/eqcheck_layout.yaml > $(EQ_DIR)/$(1)_layout/job.yaml && \
cd $(EQ_DIR)/$(1)_layout && { eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }; } && \
grep 'Verdict' run.log
endef

.PHONY: equivalence eqcheck eqcheck-slice eqcheck-top eqcheck-slice-layout eqcheck-top-layout

equivalence: eqcheck

eqcheck: eqcheck-slice eqcheck-top eqcheck-slice-layout eqcheck-top-layout

# The layout netlists come from the routed databases, so the layout runs first
eqcheck-slice-layout: eqcheck-slice finish-slice
	@$(STAGE) $(EQ_DIR)/dvu_slice_layout/stamp "$(call eq_layout_command,dvu_slice,$(EQ_SLICE_NETLIST),$(EQ_SLICE_LAST),clk)" \
	    $(EQ_SLICE_NETLIST) $(EQ_SLICE_LAST) $(EQ_DIR)/dvu_slice/stamp tools/eqcheck_layout.yaml tools/eqcheck_drop_port.py

eqcheck-top-layout: eqcheck-top finish-top
	@$(STAGE) $(EQ_DIR)/dvu_layout/stamp "$(call eq_layout_command,dvu,$(EQ_TOP_NETLIST),$(EQ_TOP_LAST),clk$(EQ_COMMA) pclk)" \
	    $(EQ_TOP_NETLIST) $(EQ_TOP_LAST) $(EQ_DIR)/dvu/stamp tools/eqcheck_layout.yaml tools/eqcheck_drop_port.py

eqcheck-slice:
	@$(STAGE) $(EQ_DIR)/dvu_slice/stamp "$(call eq_command,dvu_slice,$(EQ_SLICE_NETLIST),,$(EQ_SLICE_RTL))" \
	    $(EQ_SLICE_NETLIST) $(BUILD)/syn/dvu_slice/hints $(EQ_SLICE_RTL) rtl/dvu_config.vh \
	    tools/eqcheck_dvu_slice.yaml tools/eqcheck_drop_port.py

eqcheck-top:
	@$(STAGE) $(EQ_DIR)/dvu/stamp "$(call eq_command,dvu,$(EQ_TOP_NETLIST),--blackbox dvu_slice,$(EQ_TOP_RTL))" \
	    $(EQ_TOP_NETLIST) $(BUILD)/syn/dvu/hints $(EQ_TOP_RTL) rtl/dvu_config.vh \
	    tools/eqcheck_dvu.yaml tools/eqcheck_drop_port.py

endif
