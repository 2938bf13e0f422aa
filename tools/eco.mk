# RELEASE 1.1 SYNTHESIS AND ECO STAGE
# The patched copy is synthesized by the 1.0 script with the 1.0 settings; the
# ECO stage then runs in the layout tool on the 1.0 routed database.
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

$(ECO_B)/1_synth.sum: FORCE | $(ECO_SRC)/design.json
	$(call content_sum,$@,$(ECO_RTL_FILES) tools/synth.tcl $(SDC_FILES),NUM_THREADS=$(NUM_THREADS) MACROS=$(MACROS))

$(ECO_B)/1_synth.v: $(ECO_B)/1_synth.sum
	@mkdir -p $(ECO_B)/logs
	rm -rf $(ECO_B)/stages
	$(GATESYN) tools/synth.tcl $(ECO_B) $(FLOW_THREADS) $(NUM_THREADS) $(ECO_RTL_FILES) > $(ECO_B)/logs/1_synth.log 2>&1 || { tail -30 $(ECO_B)/logs/1_synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(ECO_B)/logs/1_synth.log

$(ECO_B)/7_final.odb: $(ECO_B)/7_final.sum
	@mkdir -p $(ECO_B)/logs $(ECO_B)/reports
	BUILD_DIR=$(ECO_B) ECO_START=$(B) $(LAYPNR) -threads $(FLOW_THREADS) -exit eco/eco.tcl > $(ECO_B)/logs/7_final.log 2>&1 || { tail -30 $(ECO_B)/logs/7_final.log; exit 1; }
	@grep -E '^(eco|patch|place|scan|clock|route|hold|fill|[0-9]_[a-z]+):' $(ECO_B)/logs/7_final.log || true
