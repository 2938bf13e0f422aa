GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
EQCHECK_WALL ?= 1500

CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# SYNTHESIS
$(B)/1_synth.v: $(B)/1_synth.sum
	@mkdir -p $(B)/logs
	rm -rf $(B)/stages
	$(GATESYN) $(SYNTH_SCRIPT) $(B) $(FLOW_THREADS) $(NUM_THREADS) $(RTL_FILES) > $(B)/logs/1_synth.log 2>&1 || { tail -30 $(B)/logs/1_synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(B)/logs/1_synth.log

# LAYOUT STAGES
define layout_stage
$(B)/$(1).odb: $(B)/$(1).sum
	@mkdir -p $(B)/logs $(B)/reports
	$(LAYPNR) -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/$(2).tcl > $(B)/logs/$(1).log 2>&1 || { tail -30 $(B)/logs/$(1).log; exit 1; }
	@grep -E '^(outline|macro row|root gates|synchronizers|scan|bumps|constraints|macros|supplies|clock tree|routing|[0-9]_[a-z]+):' $(B)/logs/$(1).log || true
endef
$(eval $(call layout_stage,2_floorplan,floorplan))
$(eval $(call layout_stage,3_power,power))
$(eval $(call layout_stage,4_place,place))
$(eval $(call layout_stage,5_clock,clock))
$(eval $(call layout_stage,6_route,route))
$(eval $(call layout_stage,7_final,eco))

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its own folder: it runs in
# the build folder's real path, with its inputs one folder below.
EQ_DIR = $(shell realpath -m $(B))/eqcheck
.PHONY: equivalence
equivalence: $(B)/4_place.odb
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top ipc $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) -G NUM_THREADS=$(NUM_THREADS) --remove-port scan_out --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(B)/logs/eqcheck_ref.log 2>&1 || { tail -20 $(B)/logs/eqcheck_ref.log; exit 1; }
	$(PYTHON) tools/drop_ports.py scan_out $(B)/4_place.v $(EQ_DIR)/in/net.v
	cp -r $(B)/stages $(EQ_DIR)/in/stages
	sed -e 's|@LIBS@|$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'\''$(lib)'\'',)|; s|,]|]|; s|@WALL@|$(EQCHECK_WALL)|; s|@THREADS@|$(FLOW_THREADS)|' tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > $(EQ_DIR)/eqcheck.log 2>&1; status=$$?; tail -15 $(EQ_DIR)/eqcheck.log; exit $$status

# HAND-OFF VIEWS
# One session a corner: with both loaded, the FF model took the SS
# clock-to-output. The abstract comes from the SS session.
define view_session
	@mkdir -p $(B)/views/check $(B)/logs
	VIEW_CORNER=$(1) $(LAYPNR) -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/views.tcl > $(B)/logs/views_$(1).log 2>&1 || { tail -30 $(B)/logs/views_$(1).log; exit 1; }
endef
$(B)/views/ipc_ss.lib $(B)/views/ipc.lef &: $(B)/views.sum
	$(call view_session,ss)
$(B)/views/ipc_ff.lib: $(B)/views.sum
	$(call view_session,ff)
