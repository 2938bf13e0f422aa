CHECKS ?= build/checks
CHECK_SOURCE ?= $(or $(BUILD_DIR),build/ipc)
CHECK_PYTHON ?= python3
CHECK_SNAPSHOT := $(CHECKS)/snapshot
CHECK_CELL_MODELS := $(CHECKS)/sim/cells.v
export CHECK_CELLS := $(abspath $(CHECK_CELL_MODELS))
export CHECK_MODE_SDC ?= constraints/ipc_func.sdc
export CHECK_PERIOD_NS ?= 1.176
CHECK_XHARNESS ?= checks/xcheck_harness.sv

.PHONY: checks check-power check-gating check-vt check-scan check-xprop check-idle-sram check-floorplan-figures check-bad-cases

FORCE:

checks: check-power check-gating check-vt check-scan check-xprop check-idle-sram check-floorplan-figures

# SNAPSHOT OF THE FINAL VIEWS
# The copy is redone only when a view has changed, so its stamp dates the models below.
$(CHECK_SNAPSHOT)/sums.txt: FORCE
	@$(CHECK_PYTHON) checks/snapshot.py --build $(CHECK_SOURCE) --out $(CHECK_SNAPSHOT) $(if $(CHECK_TREE),--source $(CHECK_TREE))

$(CHECK_CELL_MODELS): $(CHECK_SNAPSHOT)/sums.txt checks/sim_models.py
	@mkdir -p $(dir $@)
	@$(CHECK_PYTHON) checks/sim_models.py --netlist $(CHECK_SNAPSHOT)/7_final.v --own $(CHECK_SNAPSHOT)/src/tb/models/ICGx2_ASAP7_75t_R.sv --out $@

# CHECKS
check-power: $(CHECK_CELL_MODELS)
	@$(CHECK_PYTHON) checks/power.py --snapshot $(CHECK_SNAPSHOT) --work $(CHECKS)/power --report $(CHECKS)/power.txt

check-idle-sram: $(CHECK_CELL_MODELS)
	@$(CHECK_PYTHON) checks/idle_sram.py --snapshot $(CHECK_SNAPSHOT) --log $(CHECKS)/idle_sram/idle.log --report $(CHECKS)/idle_sram.txt

check-gating: $(CHECK_SNAPSHOT)/sums.txt
	@$(CHECK_PYTHON) checks/gating.py --netlist $(CHECK_SNAPSHOT)/7_final.v --report $(CHECKS)/gating.txt

check-vt: $(CHECK_SNAPSHOT)/sums.txt
	@$(CHECK_PYTHON) checks/vt.py --netlist $(CHECK_SNAPSHOT)/7_final.v --report $(CHECKS)/vt.txt

check-scan: $(CHECK_CELL_MODELS)
	@$(CHECK_PYTHON) checks/scan.py --snapshot $(CHECK_SNAPSHOT) --work $(CHECKS)/scan --report $(CHECKS)/scan.txt

check-xprop: $(CHECK_SNAPSHOT)/sums.txt
	@tools/xcheck.sh --snapshot $(CHECK_SNAPSHOT) --harness $(CHECK_XHARNESS) --work $(CHECKS)/xprop --report $(CHECKS)/xprop.txt

check-floorplan-figures: $(CHECK_SNAPSHOT)/sums.txt
	@$(CHECK_PYTHON) checks/floorplan.py --snapshot $(CHECK_SNAPSHOT) --work $(CHECKS)/floorplan --report $(CHECKS)/floorplan.txt

# BAD INPUTS
# Each case damages a copy of one input and must be refused by its check. The
# power cases and one SRAM case edit the logs of the last good run, or of a run
# of their own where there is none yet.
CHECK_BAD := $(CHECKS)/bad
define bad_case
	@if $(2) > $(CHECK_BAD)/$(1).out 2>&1; then echo "bad case $(1): passed, but must fail"; echo passed >> $(CHECK_BAD)/verdicts; \
	elif ! grep -q -- '$(3)' $(CHECK_BAD)/$(1).*; then echo "bad case $(1): failed, but not for '$(3)'"; echo other >> $(CHECK_BAD)/verdicts; \
	else echo "bad case $(1): refused, $$(grep '^CHECK' $(CHECK_BAD)/$(1).out | tail -1)"; echo refused >> $(CHECK_BAD)/verdicts; fi
endef
define power_judge
$(CHECK_PYTHON) checks/power.py --judge-only --snapshot $(CHECK_SNAPSHOT) --work $(CHECK_BAD)/$(1) --report $(CHECK_BAD)/$(1).txt
endef
define bad_snapshot
	@mkdir -p $(CHECK_BAD)/$(1) && for view in $(2); do ln -sf $(abspath $(CHECK_SNAPSHOT))/$$view $(CHECK_BAD)/$(1)/; done
endef

check-bad-cases: $(CHECK_CELL_MODELS)
	@rm -rf $(CHECK_BAD) && mkdir -p $(CHECK_BAD)
	@if [ -f $(CHECKS)/power/idle.sta.log ]; then cp -r $(CHECKS)/power $(CHECK_BAD)/power_good; else \
	  $(CHECK_PYTHON) checks/power.py --snapshot $(CHECK_SNAPSHOT) --work $(CHECK_BAD)/power_good --report $(CHECK_BAD)/power_good.txt; fi; \
	$(CHECK_PYTHON) checks/power.py --judge-only --snapshot $(CHECK_SNAPSHOT) --work $(CHECK_BAD)/power_good --report $(CHECK_BAD)/power_good.txt \
	  | grep -q 'idle [0-9.]*%.*quarter [0-9.]*%' || { echo "CHECK bad-cases FAIL no readable power run to damage"; exit 1; }
	@if [ -f $(CHECKS)/idle_sram/idle.log ]; then cp $(CHECKS)/idle_sram/idle.log $(CHECK_BAD)/idle_good.log; else \
	  $(CHECK_PYTHON) checks/idle_sram.py --snapshot $(CHECK_SNAPSHOT) --log $(CHECK_BAD)/idle_good.log --report $(CHECK_BAD)/idle_good.txt; fi; \
	grep -q '^FIGURE window_end_ns' $(CHECK_BAD)/idle_good.log || { echo "CHECK bad-cases FAIL no readable idle run to damage"; exit 1; }
	@for case in power_no_window power_zero power_unparsed power_ss_cut power_ss_sum power_ss_corner; do cp -rl $(CHECK_BAD)/power_good $(CHECK_BAD)/$$case; done
	@sed -i -f tests/cases/power_no_window.sed $(CHECK_BAD)/power_no_window/idle.window.log
	@sed -i -f tests/cases/power_zero.sed $(CHECK_BAD)/power_zero/quarter.sta.log
	@sed -i -f tests/cases/power_unparsed.sed $(CHECK_BAD)/power_unparsed/workload.sta.log
	@sed -i -f tests/cases/power_ss_cut.sed $(CHECK_BAD)/power_ss_cut/quarter.ss.sta.log
	@sed -i -f tests/cases/power_ss_sum.sed $(CHECK_BAD)/power_ss_sum/workload.ss.instances.txt
	@sed -i -f tests/cases/power_ss_corner.sed $(CHECK_BAD)/power_ss_corner/idle.ss.sta.log
	$(call bad_case,power_no_window,$(call power_judge,power_no_window),printed no measurement window)
	$(call bad_case,power_zero,$(call power_judge,power_zero),zero standard-cell power)
	$(call bad_case,power_unparsed,$(call power_judge,power_unparsed),is not understood)
	$(call bad_case,power_ss_cut,$(call power_judge,power_ss_cut),quarter at SS: no Macro row)
	$(call bad_case,power_ss_sum,$(call power_judge,power_ss_sum),workload at SS: the per-instance leakage of the standard cells)
	$(call bad_case,power_ss_corner,$(call power_judge,power_ss_corner),idle at SS: the session read asap7sc7p5t_AO_LVT_TT)
	@sed -f tests/cases/idle_sram_enabled.sed $(CHECK_BAD)/idle_good.log > $(CHECK_BAD)/idle_sram_enabled.log
	$(call bad_case,idle_sram_enabled,$(CHECK_PYTHON) checks/idle_sram.py --judge-only --log $(CHECK_BAD)/idle_sram_enabled.log --report $(CHECK_BAD)/idle_sram_enabled.txt,SRAM enables in idle cycles)
	$(call bad_snapshot,idle_sram_tied,src)
	@sed -f tests/cases/idle_sram_tied.sed $(CHECK_SNAPSHOT)/7_final.v > $(CHECK_BAD)/idle_sram_tied/7_final.v
	$(call bad_case,idle_sram_tied,$(CHECK_PYTHON) checks/idle_sram.py --snapshot $(CHECK_BAD)/idle_sram_tied --log $(CHECK_BAD)/idle_sram_tied/idle.log --report $(CHECK_BAD)/idle_sram_tied.txt,SRAM enables in idle cycles)
	$(call bad_case,gating_ungated,$(CHECK_PYTHON) checks/gating.py --netlist tests/cases/gating_ungated.v --report $(CHECK_BAD)/gating_ungated.txt,FAIL 25.0%)
	$(call bad_case,vt_slvt_heavy,$(CHECK_PYTHON) checks/vt.py --netlist tests/cases/vt_slvt_heavy.v --report $(CHECK_BAD)/vt_slvt_heavy.txt,FAIL SLVT 50.0%)
	@for case in missing_flop unlisted; do sed -f tests/cases/scan_chain_$$case.sed $(CHECK_SNAPSHOT)/scan_chains.txt > $(CHECK_BAD)/scan_chain_$$case.chains; done
	$(call bad_case,scan_chain_missing_flop,$(CHECK_PYTHON) checks/scan.py --snapshot $(CHECK_SNAPSHOT) --chains $(CHECK_BAD)/scan_chain_missing_flop.chains \
	  --work $(CHECK_BAD)/scan_missing_flop --report $(CHECK_BAD)/scan_chain_missing_flop.txt,chain 3: expected after)
	$(call bad_case,scan_chain_unlisted,$(CHECK_PYTHON) checks/scan.py --snapshot $(CHECK_SNAPSHOT) --chains $(CHECK_BAD)/scan_chain_unlisted.chains \
	  --work $(CHECK_BAD)/scan_unlisted --report $(CHECK_BAD)/scan_chain_unlisted.txt,chain 15: wired in the netlist)
	$(call bad_snapshot,xprop_lost_reset,7_final.v)
	@cp -r $(CHECK_SNAPSHOT)/src $(CHECK_BAD)/xprop_lost_reset/src && patch -s -p1 -d $(CHECK_BAD)/xprop_lost_reset/src < tests/cases/xprop_lost_reset.patch
	$(call bad_case,xprop_lost_reset,tools/xcheck.sh --snapshot $(CHECK_BAD)/xprop_lost_reset --harness $(CHECK_XHARNESS) --work $(CHECK_BAD)/xprop_lost_reset/work --report $(CHECK_BAD)/xprop_lost_reset.txt,unknown exc_hv)
	$(call bad_snapshot,xprop_epoch_unset,7_final.v src)
	@sed -f tests/cases/xprop_epoch_unset.sed $(CHECK_XHARNESS) > $(CHECK_BAD)/xprop_epoch_unset/xcheck_harness.sv
	$(call bad_case,xprop_epoch_unset,tools/xcheck.sh --snapshot $(CHECK_BAD)/xprop_epoch_unset --harness $(CHECK_BAD)/xprop_epoch_unset/xcheck_harness.sv \
	  --work $(CHECK_BAD)/xprop_epoch_unset/work --report $(CHECK_BAD)/xprop_epoch_unset.txt,unknown mem_req_valid)
	$(call bad_snapshot,floorplan_square,1_synth.v 2_floorplan.def 4_place.def 7_final.v)
	@sed -f tests/cases/floorplan_square.sed $(CHECK_SNAPSHOT)/7_final.def > $(CHECK_BAD)/floorplan_square/7_final.def
	$(call bad_case,floorplan_square,$(CHECK_PYTHON) checks/floorplan.py --snapshot $(CHECK_BAD)/floorplan_square --skip-clock \
	  --work $(CHECK_BAD)/floorplan_square/work --report $(CHECK_BAD)/floorplan_square.txt,is 1.00:1)
	@refused=$$(grep -c refused $(CHECK_BAD)/verdicts); total=$$(wc -l < $(CHECK_BAD)/verdicts); \
	if [ $$refused -eq $$total ]; then echo "CHECK bad-cases PASS $$refused of $$total bad inputs refused"; \
	else echo "CHECK bad-cases FAIL $$refused of $$total bad inputs refused"; exit 1; fi
