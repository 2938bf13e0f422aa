# RELEASE 1.4: THE TIMING ECO OF THE 950 MHZ GRADE
# The estimate and the stage run in the layout tool on the 1.3 routed database.
$(GRADE_ECO_B)/estimate/trial.log: $(GRADE_ECO_B)/estimate.sum
	@mkdir -p $(GRADE_ECO_B)/estimate/reports
	BUILD_DIR=$(GRADE_ECO_B)/estimate GRADE_ECO_START=$(GRADE_B) $(LAYPNR) -threads $(FLOW_THREADS) -exit ipc_950_eco/trial.tcl > $@.new 2>&1 || { tail -30 $@.new; exit 1; }
	@mv $@.new $@
	@grep -E '^(1\.3 final|port gates|legs|trimmed|repaired|hold repair|estimate):' $@

$(GRADE_ECO_B)/7_final.odb: $(GRADE_ECO_B)/7_final.sum
	@mkdir -p $(GRADE_ECO_B)/logs $(GRADE_ECO_B)/reports
	BUILD_DIR=$(GRADE_ECO_B) GRADE_ECO_START=$(GRADE_B) $(LAYPNR) -threads $(FLOW_THREADS) -exit ipc_950_eco/eco.tcl > $(GRADE_ECO_B)/logs/7_final.log 2>&1 || { tail -30 $(GRADE_ECO_B)/logs/7_final.log; exit 1; }
	@grep -E '^(eco|port gates|fork|legs|route|hold|place|synchronizers|[0-9.]+ final|final|trimmed|[0-9]_[a-z]+):' $(GRADE_ECO_B)/logs/7_final.log || true
