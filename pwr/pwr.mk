# RELEASE 1.2: LEAKAGE RECOVERY BY THRESHOLD SWAP
# The 1.1 routed database is the start. Cells with slack to spare move to a
# higher threshold flavour of the same footprint; no cell moves and no wire
# changes, so the 1.1 parasitics, placed views and scan chains stand for 1.2.

PWR_B := build/pwr
PWR_TRIALS := $(PWR_B)/trials
PWR_MODES := func shift mbist
PWR_PARTS := 0 1 2 3 4 5 6 7
PWR_JOBS ?= 6

# The stage's setup floor in ps: sign-off's +10 ps floor plus the most that
# the stage's timer read above sign-off on the 1.1 paths (runs/pwr_record.rst).
PWR_FLOOR := 15

# Hold through a swapped cell stays this far above 1.1's worst, in ps: the
# stage read hold up to 1.3 ps above sign-off on the same paths.
PWR_HOLD_MARGIN := 2

# Sign-off's leakage_power_mw of 1.1 (clean checkout of 2a022ea), which the
# estimate's leakage goal starts from.
PWR_SIGNOFF_LEAKAGE := 1.379757

# The goal's count of cells resized (signoff/ipc_pwr.toml), which the stage
# does not exceed: the moves are taken best first, so the ones left out save
# least.
PWR_MAX_CELLS := 9865

PWR_START_FILES := $(ECO_B)/7_final.odb $(ECO_B)/7_final.spef
PWR_COPIED := 1_synth.v 1_synth.sum 2_floorplan.def 4_place.def scan_chains.txt

.PHONY: pwr-estimate pwr pwr-match pwr-match-final pwr-match-sessions pwr-implant-check pwr-leakage-check pwr-views pwr-views-compare pwr-release-views pwr-floorplan-check pwr-checks pwr-signoff pwr-picture pwr-lock

# TRIALS AND ESTIMATE
# Every candidate is swapped on trial in each mode, one part of the
# candidates a session, and the estimate ranks the moves for the stage.
$(PWR_B)/trials.sum: FORCE | $(ECO_B)/7_final.odb
	$(call content_sum,$@,$(PWR_START_FILES) pwr/common.tcl pwr/trial.tcl $(FLOW_COMMON),PARTS=$(PWR_PARTS) FLOOR=$(PWR_FLOOR) HOLD=$(PWR_HOLD_MARGIN))

$(PWR_B)/estimate.rst $(PWR_B)/order.tsv &: $(PWR_TRIALS)/done pwr/estimate.py pwr/liberty.py
	$(PYTHON) pwr/estimate.py --trials $(PWR_TRIALS) --netlist $(ECO_B)/7_final.v --floor $(PWR_FLOOR) --hold-margin $(PWR_HOLD_MARGIN) \
	  --baseline $(PWR_B)/baseline_func.txt --signoff-leakage $(PWR_SIGNOFF_LEAKAGE) \
	  --order $(PWR_B)/order.tsv --report $(PWR_B)/estimate.rst --json $(PWR_B)/estimate.json > /dev/null
	@sed -n '/^Estimate with slack shared/,$$p' $(PWR_B)/estimate.rst

pwr-estimate: $(PWR_B)/estimate.rst

# THE STAGE
# The placed views, parasitics and chains of 1.1 are copied first: the
# checks take a final view older than a placed one for a flow still running.
$(addprefix $(PWR_B)/,$(PWR_COPIED)): $(PWR_B)/%: $(ECO_B)/% | $(ECO_B)/7_final.odb
	@mkdir -p $(PWR_B)
	cp $< $@

$(PWR_B)/7_final.sum: FORCE | $(PWR_B)/order.tsv
	$(call content_sum,$@,$(PWR_START_FILES) $(PWR_B)/order.tsv pwr/common.tcl pwr/swap.tcl $(FLOW_COMMON),FLOOR=$(PWR_FLOOR) HOLD=$(PWR_HOLD_MARGIN) CELLS=$(PWR_MAX_CELLS))

# The 1.1 parasitics stand for 1.2, copied once the stage is done: the
# checks take a final view older than a placed one for a flow still running.
$(PWR_B)/7_final.spef: $(PWR_B)/7_final.odb
	cp $(ECO_B)/7_final.spef $@

pwr: $(PWR_B)/7_final.odb $(PWR_B)/7_final.spef $(addprefix $(PWR_B)/,$(PWR_COPIED))

# MATCH WITH SIGN-OFF
# The stage's timer against sign-off's reports: on the 1.1 layout before the
# stage (pwr-match), and on the 1.2 layout after its sign-off
# (pwr-match-final), whose folder holds the 1.2 database and the 1.1 wires.
PWR_MATCH := $(PWR_B)/match
PWR_MATCH_START := $(ECO_B)
PWR_MATCH_SIGNOFF := build/signoff/ipc_eco
pwr-match: $(ECO_B)/7_final.odb
	$(PYTHON) pwr/match.py --signoff $(PWR_MATCH_SIGNOFF) --out $(PWR_MATCH)
	$(MAKE) --no-print-directory pwr-match-sessions PWR_MATCH=$(PWR_MATCH) PWR_MATCH_START=$(PWR_MATCH_START)
	$(PYTHON) pwr/match.py --signoff $(PWR_MATCH_SIGNOFF) --out $(PWR_MATCH) --compare

pwr-match-final: pwr
	$(MAKE) --no-print-directory pwr-match PWR_MATCH=$(PWR_B)/match_final PWR_MATCH_START=$(PWR_B) PWR_MATCH_SIGNOFF=build/signoff/ipc_pwr

# VIEWS, CHECKS AND SIGN-OFF OF RELEASE 1.2
PWR_MAKE = $(MAKE) --no-print-directory -o $(PWR_B)/7_final.odb BUILD_DIR=$(PWR_B) ECO_B=$(PWR_B)/unused-eco PWR_B=$(PWR_B)/unused
PWR_CHECKS = $(PWR_MAKE) CHECK_SOURCE=$(PWR_B) CHECKS=build/checks-pwr CHECK_TREE=$(ECO_SRC)

# The 1.2 layout with the swapped logic cells in red.
pwr-picture: pwr
	grep -P '\tlogic$$' $(PWR_B)/swaps.tsv > $(PWR_B)/swapped_logic.txt
	PICTURE_HIGHLIGHT_FILE=$(PWR_B)/swapped_logic.txt $(KLAYOUT_PYTHON) flow/picture.py $(PWR_B)/7_final.def doc/layout_1_2.png $(PICTURE_LEFS)

pwr-views: pwr
	$(PWR_MAKE) release-1.0-views

# Port timing of the three releases side by side, for the integration notes.
pwr-views-compare: pwr-views eco-views
	$(PYTHON) eco/views_compare.py --release 1.0=$(B)/views/views_report.rst --release 1.1=$(ECO_B)/views/views_report.rst \
	  --release 1.2=$(PWR_B)/views/views_report.rst > $(PWR_B)/views/compare.rst
	@tail -1 $(PWR_B)/views/compare.rst

pwr-release-views: pwr-views
	$(PWR_MAKE) release-views RELEASE_DIR=views/1.2

pwr-floorplan-check: pwr
	$(PYTHON) flow/floorplan_check.py --leave-out-fill --def $(PWR_B)/7_final.def --chains $(PWR_B)/scan_chains.txt --config signoff/ipc_pwr.toml > $(PWR_B)/floorplan_check.txt; \
	  status=$$?; cat $(PWR_B)/floorplan_check.txt; exit $$status

pwr-checks: pwr
	$(PWR_CHECKS) checks check-bad-cases

pwr-lock:
	signoff run signoff/ipc_pwr.toml --only lock --out build/signoff/ipc_pwr_lock

pwr-signoff: pwr-views pwr-floorplan-check
	signoff run signoff/ipc_pwr.toml $(SIGNOFF_FLAGS)
	$(PWR_MAKE) worst-paths SIGNOFF_OUT=build/signoff/ipc_pwr
	$(PWR_CHECKS) checks check-bad-cases
	$(PWR_MAKE) views-bad-case
	$(MAKE) --no-print-directory pwr-implant-check pwr-leakage-check pwr-views-compare
	$(MAKE) --no-print-directory abstract-check abstract-check-bad-case ABSTRACT_RELEASE=1.2

include tools/pwr.mk

# THRESHOLD IMPLANTS
# The merged LVT and SLVT regions of the 1.2 GDS against the design rule
# manual's widths, and no more violations than 1.1 had. The bad case adds an
# LVT sliver 54 nm wide to a copy of the 1.2 GDS.
PWR_IMPLANT := $(PWR_B)/implant
pwr-implant-check: pwr-views eco-views
	@mkdir -p $(PWR_IMPLANT)
	$(KLAYOUT_PYTHON) checks/implant.py --gds $(ECO_B)/ipc.gds --report $(PWR_IMPLANT)/release_1_1.txt
	$(KLAYOUT_PYTHON) checks/implant.py --gds $(PWR_B)/ipc.gds --report $(PWR_IMPLANT)/release_1_2.txt \
	  --baseline $$(sed -n 's/^\([0-9]*\) violations.*/\1/p' $(PWR_IMPLANT)/release_1_1.txt)
	@$(KLAYOUT_PYTHON) -c "import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.top_cell().shapes(layout.layer(98, 0)).insert(db.DBox(0.3, 0.3, 0.354, 0.57)); layout.write(sys.argv[2])" \
	  $(PWR_B)/ipc.gds $(PWR_IMPLANT)/sliver.gds
	@if $(KLAYOUT_PYTHON) checks/implant.py --gds $(PWR_IMPLANT)/sliver.gds --report $(PWR_IMPLANT)/sliver.txt --baseline 0; then \
	  echo "implant bad case: passed, but must fail"; exit 1; fi; \
	  grep -q 'LVT .* 1 narrower than 108 nm' $(PWR_IMPLANT)/sliver.txt && echo "implant bad case: the LVT sliver is refused, as it must be"

# LEAKAGE CUT
# The power check's standard-cell leakage of 1.2 against 1.1, in each run at
# SS, against the estimate's cut (64.2%, above the 30% asked). The bad case
# sets 1.1 against itself.
PWR_LEAKAGE_CUT := 64.2
pwr-leakage-check:
	@test -f build/checks-eco/power.json -a -f build/checks-pwr/power.json || { echo "CHECK leakage FAIL no power figures of 1.1 and 1.2: run make eco-checks and make pwr-checks"; exit 1; }
	$(PYTHON) pwr/leakage_check.py --before build/checks-eco/power.json --after build/checks-pwr/power.json --cut $(PWR_LEAKAGE_CUT) --report $(PWR_B)/leakage_check.txt
	@if $(PYTHON) pwr/leakage_check.py --before build/checks-eco/power.json --after build/checks-eco/power.json --cut $(PWR_LEAKAGE_CUT) \
	  --report $(PWR_B)/leakage_bad.txt > $(PWR_B)/leakage_bad.out; then echo "leakage bad case: passed, but must fail"; exit 1; fi; \
	  grep -q 'SS 0.0% below 1.1' $(PWR_B)/leakage_bad.out && echo "leakage bad case: 1.1 against itself is refused, as it must be"

# SRAM INPUT HOLD WITH THE CHECK DERATE
# A timing run on the 1.2 layout, which it leaves as it is: SRAM input hold at
# FF in each mode once the SRAM setup and hold checks carry the 10% derate of
# their typical-only views, as the 950 MHz grade's constraints do.
.PHONY: pwr-sram-hold
pwr-sram-hold: $(PWR_B)/7_final.odb
	@mkdir -p $(PWR_B)/reports
	@for mode in $(PWR_MODES); do \
	  BUILD_DIR=$(PWR_B) MODE_SDC=constraints/ipc_$$mode.sdc $(STA) -no_init -exit pwr/sram_hold.tcl > $(PWR_B)/reports/sram_hold_$$mode.txt 2>&1 \
	    || { tail -20 $(PWR_B)/reports/sram_hold_$$mode.txt; exit 1; }; \
	  grep '^sram hold:' $(PWR_B)/reports/sram_hold_$$mode.txt || { echo "pwr-sram-hold: no figure for $$mode"; exit 1; }; \
	done
