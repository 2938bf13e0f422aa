# RELEASE 1.3: THE 950 MHZ GRADE
# The release 1.1 sources (make eco-src) are synthesized and laid out anew at
# 1.052 ns, in their own build folder, with their own constraints and layout
# scripts. The stamps of the 1.0 to 1.2 builds do not read any of them.
GRADE_B := build/ipc_950
GRADE_SDCS := constraints/ipc.sdc constraints/ipc_shift.sdc $(sort $(wildcard constraints/ipc_950/*.sdc))
GRADE_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(GRADE_B) DESIGN_FILE=ipc_950/design.json FLOW_DIR=flow/ipc_950 \
  SYNTH_SCRIPT=tools/synth_950.tcl SDC_FILES="$(GRADE_SDCS)" ECO_B=$(GRADE_B)/unused-eco PWR_B=$(GRADE_B)/unused-pwr

.PHONY: grade grade-synth grade-place grade-clock grade-route
grade-synth: eco-src
	$(GRADE_MAKE) synth
grade-place: eco-src
	$(GRADE_MAKE) place
grade-clock: eco-src
	$(GRADE_MAKE) clock
grade-route: eco-src
	$(GRADE_MAKE) route
grade: eco-src
	$(GRADE_MAKE) final

# Standard-cell leakage at SS by flavour, stage by stage, against the budget
# that keeps the power ratios at SS.
GRADE_LEAKAGE_BUDGET := 0.27
GRADE_STAGES := 2_floorplan 4_place 5_clock 6_route 7_final
.PHONY: grade-leakage
grade-leakage:
	@status=0; found=0; for stage in $(GRADE_STAGES); do \
	  if [ -f $(GRADE_B)/$$stage.def ]; then \
	    found=1; $(PYTHON) ipc_950/leakage.py --def $(GRADE_B)/$$stage.def --platform $(PLATFORM_DIR) --stage $$stage --budget-mw $(GRADE_LEAKAGE_BUDGET) || status=1; \
	  fi; \
	done; test $$found -eq 1 || { echo "grade-leakage: no stage of $(GRADE_B) is built"; exit 1; }; exit $$status
