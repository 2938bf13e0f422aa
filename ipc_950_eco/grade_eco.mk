# RELEASE 1.4: TIMING ECO OF THE 950 MHZ GRADE
# A scripted stage on the 1.3 routed database and its parasitics, in a build
# folder of its own. The 1.3 build is only read, so make grade still gives
# the 1.3 layout byte for byte.
GRADE_ECO_B := build/ipc_950_eco
GRADE_ECO_START_FILES := $(GRADE_B)/7_final.odb $(GRADE_B)/7_final.spef
GRADE_ECO_SCRIPTS := ipc_950_eco/common.tcl flow/ipc_950/setup.tcl $(GRADE_SDCS)
GRADE_ECO_COPIED := 1_synth.v 1_synth.sum 2_floorplan.def 4_place.def scan_chains.txt
GRADE_ECO_MAKE = $(MAKE) --no-print-directory -o $(GRADE_ECO_B)/7_final.odb BUILD_DIR=$(GRADE_ECO_B) DESIGN_FILE=ipc_950/design.json \
  FLOW_DIR=flow/ipc_950 SYNTH_SCRIPT=tools/synth_950.tcl SDC_FILES="$(GRADE_SDCS)" VIEW_MODE_SDC=constraints/ipc_950/ipc_950_func.sdc \
  ECO_B=$(GRADE_ECO_B)/unused-eco PWR_B=$(GRADE_ECO_B)/unused-pwr GRADE_ECO_B=$(GRADE_ECO_B)/unused-grade-eco
GRADE_ECO_CHECKS = $(GRADE_ECO_MAKE) CHECK_SOURCE=$(GRADE_ECO_B) CHECKS=build/checks-950-eco CHECK_TREE=$(GRADE_SRC) \
  CHECK_MODE_SDC=constraints/ipc_950/ipc_950_func.sdc CHECK_PERIOD_NS=1.052

.PHONY: grade-eco grade-eco-stage grade-eco-estimate grade-eco-frozen-list grade-eco-frozen-current grade-eco-lock

# ESTIMATE
# The stage's edits in memory on the 1.3 layout, timed there; its reports
# give the plan's estimate and the goals.
grade-eco-estimate: grade
	$(MAKE) --no-print-directory $(GRADE_ECO_B)/estimate/trial.log

$(GRADE_ECO_B)/estimate.sum: FORCE
	$(call content_sum,$@,$(GRADE_ECO_START_FILES) $(GRADE_ECO_SCRIPTS) ipc_950_eco/trial.tcl,)

# THE STAGE
# The placed views and chains of 1.3 are copied first: the checks take a final
# view older than a placed one for a flow still running.
$(addprefix $(GRADE_ECO_B)/,$(GRADE_ECO_COPIED)): $(GRADE_ECO_B)/%: $(GRADE_B)/%
	@mkdir -p $(GRADE_ECO_B)
	cp $< $@

$(GRADE_ECO_B)/7_final.sum: FORCE | $(addprefix $(GRADE_ECO_B)/,$(GRADE_ECO_COPIED))
	$(call content_sum,$@,$(GRADE_ECO_START_FILES) $(GRADE_ECO_SCRIPTS) ipc_950_eco/eco.tcl,)

grade-eco-stage: $(GRADE_ECO_B)/7_final.odb $(addprefix $(GRADE_ECO_B)/,$(GRADE_ECO_COPIED))

grade-eco: grade
	$(MAKE) --no-print-directory grade-eco-stage

# Sign-off's frozen exceptions are committed; the ECO's sign-off refuses a
# stale copy.
grade-eco-frozen-list: grade-eco
	cp $(GRADE_ECO_B)/frozen.toml signoff/ipc_950_eco_frozen.toml

grade-eco-frozen-current: grade-eco
	@cmp -s $(GRADE_ECO_B)/frozen.toml signoff/ipc_950_eco_frozen.toml || { echo "signoff/ipc_950_eco_frozen.toml is not the stage's list: run make grade-eco-frozen-list"; exit 1; }

grade-eco-lock:
	signoff run signoff/ipc_950_eco.toml --only lock --out build/signoff/ipc_950_eco_lock

# VIEWS, CHECKS AND SIGN-OFF OF RELEASE 1.4
.PHONY: grade-eco-views grade-eco-release-views grade-eco-views-compare grade-eco-floorplan-check grade-eco-checks grade-eco-leakage \
  grade-eco-synchronizers grade-eco-picture grade-eco-signoff
grade-eco-views: grade-eco
	$(GRADE_ECO_MAKE) release-1.0-views

grade-eco-release-views: grade-eco-views
	$(GRADE_ECO_MAKE) release-views RELEASE_DIR=views/1.4

# Port timing of 1.3 and 1.4 side by side, for the integration notes.
grade-eco-views-compare: grade-views grade-eco-views
	$(PYTHON) eco/views_compare.py --release 1.3=$(GRADE_B)/views/views_report.rst --release 1.4=$(GRADE_ECO_B)/views/views_report.rst > $(GRADE_ECO_B)/views/compare.rst
	@tail -1 $(GRADE_ECO_B)/views/compare.rst

grade-eco-floorplan-check: grade-eco
	$(PYTHON) flow/floorplan_check.py --leave-out-fill --def $(GRADE_ECO_B)/7_final.def --chains $(GRADE_ECO_B)/scan_chains.txt --config signoff/ipc_950_eco.toml --flow flow/ipc_950 > $(GRADE_ECO_B)/reports/floorplan_check.txt; \
	  status=$$?; cat $(GRADE_ECO_B)/reports/floorplan_check.txt; exit $$status

grade-eco-checks: grade-eco
	$(GRADE_ECO_CHECKS) checks check-bad-cases

# Standard-cell leakage at SS of 1.3 and 1.4 against the grade's budget.
grade-eco-leakage: grade-eco
	$(PYTHON) ipc_950/leakage.py --def $(GRADE_B)/7_final.def --platform $(PLATFORM_DIR) --stage "1.3 final" --budget-mw $(GRADE_LEAKAGE_BUDGET)
	$(PYTHON) ipc_950/leakage.py --def $(GRADE_ECO_B)/7_final.def --platform $(PLATFORM_DIR) --stage "1.4 final" --budget-mw $(GRADE_LEAKAGE_BUDGET)

# Every synchronizer stage LVT on the final netlist (the all-RVT synthesized
# netlist is the bad case), and the time that each first stage leaves to
# resolve at SS in the functional and BIST modes.
grade-eco-synchronizers: grade-eco
	$(PYTHON) ipc_950/synchronizers.py --netlist $(GRADE_ECO_B)/7_final.v
	@if $(PYTHON) ipc_950/synchronizers.py --netlist $(GRADE_ECO_B)/1_synth.v > $(GRADE_ECO_B)/reports/synchronizers_bad.txt; then \
	  echo "synchronizer bad case: passed, but must fail"; exit 1; fi; \
	  echo "synchronizer bad case: refused, $$(tail -1 $(GRADE_ECO_B)/reports/synchronizers_bad.txt)"
	@for mode in func mbist; do \
	  BUILD_DIR=$(GRADE_ECO_B) SYNC_MODE=$$mode SYNC_SDC=constraints/ipc_950/ipc_950_$$mode.sdc SYNC_REPORT=$(GRADE_ECO_B)/reports/sync_resolution_$$mode.txt \
	    $(STA) -no_init -exit ipc_16k/sync_resolution.tcl > $(GRADE_ECO_B)/logs/sync_resolution_$$mode.log 2>&1 \
	    || { tail -20 $(GRADE_ECO_B)/logs/sync_resolution_$$mode.log; exit 1; }; \
	  tail -1 $(GRADE_ECO_B)/logs/sync_resolution_$$mode.log; sort -k3 -n $(GRADE_ECO_B)/reports/sync_resolution_$$mode.txt | head -3; \
	done

# THRESHOLD IMPLANTS
# The fill put back beside the changed cells, against the implant widths and
# no more violations than 1.3 had. The bad case adds an LVT sliver 54 nm wide
# to a copy of the 1.4 GDS.
GRADE_ECO_IMPLANT := $(GRADE_ECO_B)/implant
.PHONY: grade-eco-implant-check
grade-eco-implant-check: grade-views grade-eco-views
	@mkdir -p $(GRADE_ECO_IMPLANT)
	$(KLAYOUT_PYTHON) checks/implant.py --gds $(GRADE_B)/ipc.gds --report $(GRADE_ECO_IMPLANT)/release_1_3.txt
	$(KLAYOUT_PYTHON) checks/implant.py --gds $(GRADE_ECO_B)/ipc.gds --report $(GRADE_ECO_IMPLANT)/release_1_4.txt \
	  --baseline $$(sed -n 's/^\([0-9]*\) violations.*/\1/p' $(GRADE_ECO_IMPLANT)/release_1_3.txt)
	@$(KLAYOUT_PYTHON) -c "import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.top_cell().shapes(layout.layer(98, 0)).insert(db.DBox(0.3, 0.3, 0.354, 0.57)); layout.write(sys.argv[2])" \
	  $(GRADE_ECO_B)/ipc.gds $(GRADE_ECO_IMPLANT)/sliver.gds
	@if $(KLAYOUT_PYTHON) checks/implant.py --gds $(GRADE_ECO_IMPLANT)/sliver.gds --report $(GRADE_ECO_IMPLANT)/sliver.txt --baseline 0; then \
	  echo "implant bad case: passed, but must fail"; exit 1; fi; \
	  grep -q 'LVT .* 1 narrower than 108 nm' $(GRADE_ECO_IMPLANT)/sliver.txt && echo "implant bad case: the LVT sliver is refused, as it must be"

# The 1.4 layout with the ECO's new cells ringed in red and the cells that it
# took out ringed in blue where they stood.
grade-eco-picture: grade-eco
	PICTURE_MARKS="$(GRADE_ECO_B)/reports/removed.tsv:1c3fe0 $(GRADE_ECO_B)/reports/added.tsv:e0201c" $(KLAYOUT_PYTHON) flow/picture.py $(GRADE_ECO_B)/7_final.def doc/layout_1_4.png $(PICTURE_LEFS)

grade-eco-signoff: grade-eco-frozen-current grade-eco-views grade-eco-floorplan-check grade-eco-leakage grade-eco-synchronizers grade-eco-implant-check
	signoff run signoff/ipc_950_eco.toml $(SIGNOFF_FLAGS)
	$(GRADE_ECO_MAKE) worst-paths SIGNOFF_OUT=build/signoff/ipc_950_eco
	$(GRADE_ECO_CHECKS) checks check-bad-cases
	$(GRADE_ECO_MAKE) views-bad-case
	$(MAKE) --no-print-directory grade-eco-views-compare
	$(MAKE) --no-print-directory grade-idle-gates grade-idle-gates-bad-case grade-gate-resets grade-gate-resets-bad-case
	$(MAKE) --no-print-directory abstract-check abstract-check-bad-case ABSTRACT_RELEASE=1.4

include ipc_950_eco/tests.mk
include tools/grade_eco.mk
