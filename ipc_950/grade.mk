# RELEASE 1.3: THE 950 MHZ GRADE
# The release 1.1 sources (make eco-src) are synthesized and laid out anew at
# 1.052 ns, in their own build folder, with their own constraints and layout
# scripts. The stamps of the 1.0 to 1.2 builds do not read any of them.
GRADE_B := build/ipc_950
GRADE_SDCS := constraints/ipc.sdc constraints/ipc_shift.sdc $(sort $(wildcard constraints/ipc_950/*.sdc))
GRADE_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(GRADE_B) DESIGN_FILE=ipc_950/design.json FLOW_DIR=flow/ipc_950 \
  SYNTH_SCRIPT=tools/synth_950.tcl SDC_FILES="$(GRADE_SDCS)" VIEW_MODE_SDC=constraints/ipc_950/ipc_950_func.sdc \
  ECO_B=$(GRADE_B)/unused-eco PWR_B=$(GRADE_B)/unused-pwr
GRADE_CHECKS = $(GRADE_MAKE) -o $(GRADE_B)/7_final.odb CHECK_SOURCE=$(GRADE_B) CHECKS=build/checks-950 CHECK_TREE=$(GRADE_SRC) \
  CHECK_MODE_SDC=constraints/ipc_950/ipc_950_func.sdc CHECK_PERIOD_NS=1.052

# SOURCES
# The 1.1 sources with one patch of the port's response gates (ipc_950/rtl.patch),
# applied to a copy under $(GRADE_SRC), and the constraints of the work tree.
GRADE_SRC := $(GRADE_B)/src
GRADE_PATCHES := ipc_950/rtl.patch
GRADE_CONSTRAINTS := $(sort $(wildcard constraints/ipc_950/*.sdc))
$(GRADE_B)/src.sum: FORCE
	$(call content_sum,$@,$(ECO_SOURCES) $(ECO_PATCHES) $(GRADE_PATCHES) $(GRADE_CONSTRAINTS),)

$(GRADE_SRC)/design.json: $(GRADE_B)/src.sum | $(ECO_SRC)/design.json
	@rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_B)
	@cp -r $(ECO_SRC) $(GRADE_SRC)
	@rm -rf $(GRADE_SRC)/constraints && cp -r constraints $(GRADE_SRC)/
	@for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	@sed 's|$(GRADE_SRC)/||' ipc_950/design.json > $@
	@echo "grade: sources of release 1.3 in $(GRADE_SRC) ($(GRADE_PATCHES) applied to those of 1.1)"

.PHONY: grade-src grade grade-synth grade-place grade-clock grade-route
grade-src: $(GRADE_SRC)/design.json
grade-synth: grade-src
	$(GRADE_MAKE) synth
grade-place: grade-src
	$(GRADE_MAKE) place
grade-clock: grade-src
	$(GRADE_MAKE) clock
grade-route: grade-src
	$(GRADE_MAKE) route
grade: grade-src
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

# The bad case is the 1.0 layout, whose LVT registers and SLVT cells leak far
# over the budget; the report must refuse it.
.PHONY: grade-leakage-bad-case
grade-leakage-bad-case: $(B)/7_final.odb
	@if $(PYTHON) ipc_950/leakage.py --def $(B)/7_final.def --platform $(PLATFORM_DIR) --stage "1.0 final" --budget-mw $(GRADE_LEAKAGE_BUDGET) > $(GRADE_B)/reports/leakage_bad.txt; then \
	  cat $(GRADE_B)/reports/leakage_bad.txt; echo "grade-leakage bad case: passed, but must fail"; exit 1; fi; \
	  grep -q 'OVER the budget' $(GRADE_B)/reports/leakage_bad.txt && tail -1 $(GRADE_B)/reports/leakage_bad.txt && echo "grade-leakage bad case: refused, as it must be"

# VIEWS, CHECKS AND SIGN-OFF OF RELEASE 1.3
.PHONY: grade-views grade-release-views grade-views-compare grade-floorplan-check grade-checks grade-lock grade-signoff grade-picture
grade-views: grade
	$(GRADE_MAKE) release-1.0-views

grade-release-views: grade-views
	$(GRADE_MAKE) release-views RELEASE_DIR=views/1.3

# Port timing at 850 and 950 MHz side by side, for the integration notes.
grade-views-compare: grade-views
	$(PYTHON) eco/views_compare.py --release 1.1=$(ECO_B)/views/views_report.rst --release 1.3=$(GRADE_B)/views/views_report.rst > $(GRADE_B)/views/compare.rst
	@tail -1 $(GRADE_B)/views/compare.rst

grade-floorplan-check: grade
	$(PYTHON) flow/floorplan_check.py --leave-out-fill --def $(GRADE_B)/7_final.def --chains $(GRADE_B)/scan_chains.txt --config signoff/ipc_950.toml --flow flow/ipc_950 > $(GRADE_B)/reports/floorplan_check.txt; \
	  status=$$?; cat $(GRADE_B)/reports/floorplan_check.txt; exit $$status

grade-checks: grade
	$(GRADE_CHECKS) checks check-bad-cases

grade-lock:
	signoff run signoff/ipc_950.toml --only lock --out build/signoff/ipc_950_lock

grade-picture: grade
	$(KLAYOUT_PYTHON) flow/picture.py $(GRADE_B)/7_final.def doc/layout_1_3.png $(PICTURE_LEFS)

grade-signoff: $(B)/7_final.odb grade-views grade-floorplan-check grade-leakage grade-leakage-bad-case grade-synchronizers
	signoff run signoff/ipc_950.toml $(SIGNOFF_FLAGS)
	$(GRADE_MAKE) worst-paths SIGNOFF_OUT=build/signoff/ipc_950
	$(GRADE_CHECKS) checks check-bad-cases
	$(GRADE_MAKE) views-bad-case
	$(MAKE) --no-print-directory abstract-check abstract-check-bad-case ABSTRACT_RELEASE=1.3

# SYNCHRONIZERS
# Every stage LVT on the final netlist (the synthesized one, all RVT, is the
# bad case), and the resolution time of each at SS for the integration notes.
.PHONY: grade-synchronizers
grade-synchronizers: grade
	$(PYTHON) ipc_950/synchronizers.py --netlist $(GRADE_B)/7_final.v
	@if $(PYTHON) ipc_950/synchronizers.py --netlist $(GRADE_B)/1_synth.v > $(GRADE_B)/reports/synchronizers_bad.txt; then \
	  echo "synchronizer bad case: passed, but must fail"; exit 1; fi; \
	  echo "synchronizer bad case: refused, $$(tail -1 $(GRADE_B)/reports/synchronizers_bad.txt)"
	BUILD_DIR=$(GRADE_B) SYNC_REPORT=$(GRADE_B)/reports/sync_resolution.txt $(STA) -no_init -exit ipc_950/sync_resolution.tcl > $(GRADE_B)/logs/sync_resolution.log 2>&1 \
	  || { tail -20 $(GRADE_B)/logs/sync_resolution.log; exit 1; }
	@sort -k2 -n $(GRADE_B)/reports/sync_resolution.txt | head -5
