# RELEASE 2.0: THE 16,384-SOURCE DERIVATIVE
# The release 1.1 sources (make eco-src) with 14-bit source numbers and four
# event-state SRAMs, laid out anew at 1.176 ns in a new outline, in their own
# build folder, with their own constraints and layout scripts. The stamps of
# the 1.0 to 1.3 builds do not read any of them.
DERIVATIVE_B := build/ipc_16k
DERIVATIVE_SDCS := constraints/ipc.sdc $(sort $(wildcard constraints/ipc_16k/*.sdc))
DERIVATIVE_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(DERIVATIVE_B) DESIGN_FILE=ipc_16k/design.json FLOW_DIR=flow/ipc_16k \
  SYNTH_SCRIPT=tools/synth_16k.tcl SDC_FILES="$(DERIVATIVE_SDCS)" VIEW_MODE_SDC=constraints/ipc_16k/ipc_16k_func.sdc \
  ECO_B=$(DERIVATIVE_B)/unused-eco PWR_B=$(DERIVATIVE_B)/unused-pwr

# SOURCES
# The 1.1 sources with the derivative's RTL and testbench patches, applied to
# a copy under $(DERIVATIVE_SRC), and the constraints of the work tree.
DERIVATIVE_SRC := $(DERIVATIVE_B)/src
DERIVATIVE_PATCHES := ipc_16k/rtl.patch ipc_16k/tb.patch
DERIVATIVE_CONSTRAINTS := $(sort $(wildcard constraints/ipc_16k/*.sdc))
$(DERIVATIVE_B)/src.sum: FORCE
	$(call content_sum,$@,$(ECO_SOURCES) $(ECO_PATCHES) $(DERIVATIVE_PATCHES) $(DERIVATIVE_CONSTRAINTS) ipc_16k/design.json,)

$(DERIVATIVE_SRC)/design.json: $(DERIVATIVE_B)/src.sum | $(ECO_SRC)/design.json
	@rm -rf $(DERIVATIVE_SRC) && mkdir -p $(DERIVATIVE_B)
	@cp -r $(ECO_SRC) $(DERIVATIVE_SRC)
	@rm -rf $(DERIVATIVE_SRC)/constraints && cp -r constraints $(DERIVATIVE_SRC)/
	@for patch in $(DERIVATIVE_PATCHES); do \
	  if [ -s $$patch ]; then patch -s -p1 -d $(DERIVATIVE_SRC) --no-backup-if-mismatch < $$patch || exit 1; fi; \
	done
	@sed 's|$(DERIVATIVE_SRC)/||' ipc_16k/design.json > $@
	@echo "derivative: sources of release 2.0 in $(DERIVATIVE_SRC) ($(DERIVATIVE_PATCHES) applied to those of 1.1)"

.PHONY: derivative-src derivative-bench derivative-lock
derivative-src: $(DERIVATIVE_SRC)/design.json

# The function groups of the derivative's sign-off, on the patched sources.
derivative-bench: derivative-src
	signoff run signoff/ipc_16k.toml --only lock,design,bench --out build/signoff/ipc_16k_bench

derivative-lock:
	signoff run signoff/ipc_16k.toml --only lock --out build/signoff/ipc_16k_lock

# CI does not place the derivative: its constraints are held to the limits on
# the synthesized netlist, without the tap rule.
.PHONY: derivative-early
derivative-early: derivative-src
	$(DERIVATIVE_MAKE) synth
	signoff run signoff/ipc_16k.toml --early $(DERIVATIVE_B)/1_synth.v

# LAYOUT
.PHONY: derivative derivative-synth derivative-floorplan derivative-place derivative-clock derivative-route derivative-power-sources
derivative-synth: derivative-src
	$(DERIVATIVE_MAKE) synth
derivative-floorplan: derivative-src
	$(DERIVATIVE_MAKE) floorplan
derivative-place: derivative-src
	$(DERIVATIVE_MAKE) place
derivative-clock: derivative-src
	$(DERIVATIVE_MAKE) clock
derivative-route: derivative-src
	$(DERIVATIVE_MAKE) route
derivative: derivative-src
	$(DERIVATIVE_MAKE) final

# Bump feed points of the derivative's grid, for its sign-off configuration.
derivative-power-sources: derivative-src
	$(DERIVATIVE_MAKE) power
	$(PYTHON) flow/floorplan_check.py --def $(DERIVATIVE_B)/3_power.def --print-sources $(DERIVATIVE_OUTLINE)

# CHECKS OF THE DERIVATIVE
# The floorplan check holds the derivative's own outline; the project's checks
# run on its final netlist at 1.176 ns with its functional constraints.
DERIVATIVE_OUTLINE := --die 0 0 197.748 124.47 --core 1.08 1.08 196.668 123.39
DERIVATIVE_CHECKS = $(DERIVATIVE_MAKE) -o $(DERIVATIVE_B)/7_final.odb CHECK_SOURCE=$(DERIVATIVE_B) CHECKS=build/checks-16k CHECK_TREE=$(DERIVATIVE_SRC) \
  CHECK_MODE_SDC=constraints/ipc_16k/ipc_16k_func.sdc CHECK_PERIOD_NS=1.176 CHECK_XHARNESS=$(DERIVATIVE_XHARNESS)
DERIVATIVE_LEAKAGE_BUDGET := 0.24

.PHONY: derivative-floorplan-check derivative-checks derivative-leakage derivative-synchronizers derivative-picture derivative-signoff
derivative-floorplan-check: derivative
	$(PYTHON) flow/floorplan_check.py --leave-out-fill --def $(DERIVATIVE_B)/7_final.def --chains $(DERIVATIVE_B)/scan_chains.txt \
	  --config signoff/ipc_16k.toml --flow flow/ipc_16k $(DERIVATIVE_OUTLINE) > $(DERIVATIVE_B)/reports/floorplan_check.txt; \
	  status=$$?; cat $(DERIVATIVE_B)/reports/floorplan_check.txt; exit $$status

# The four-state harness with 14-bit sources, the derivative's ID and IDCODE,
# and one source in u_es2.
DERIVATIVE_XHARNESS := $(DERIVATIVE_B)/checks/xcheck_harness.sv
$(DERIVATIVE_XHARNESS): checks/xcheck_harness.sv ipc_16k/xcheck_harness.patch
	@rm -rf $(DERIVATIVE_B)/checks && mkdir -p $(DERIVATIVE_B)/checks
	@cp checks/xcheck_harness.sv $@
	patch -s -p1 -d $(DERIVATIVE_B) --no-backup-if-mismatch < ipc_16k/xcheck_harness.patch

derivative-checks: derivative $(DERIVATIVE_XHARNESS)
	$(DERIVATIVE_CHECKS) checks check-bad-cases

# Standard-cell leakage at SS by flavour, stage by stage, against the line at
# which the idle ratio at SS reaches 15% at 850 MHz.
derivative-leakage:
	@status=0; found=0; for stage in $(GRADE_STAGES); do \
	  if [ -f $(DERIVATIVE_B)/$$stage.def ]; then \
	    found=1; $(PYTHON) ipc_950/leakage.py --def $(DERIVATIVE_B)/$$stage.def --platform $(PLATFORM_DIR) --stage $$stage --budget-mw $(DERIVATIVE_LEAKAGE_BUDGET) || status=1; \
	  fi; \
	done; test $$found -eq 1 || { echo "derivative-leakage: no stage of $(DERIVATIVE_B) is built"; exit 1; }; exit $$status

# The bad cases: the 1.0 layout, whose LVT registers and SLVT cells leak far
# over the line, and the derivative's layout held to 1.0's outline.
.PHONY: derivative-bad-cases
derivative-bad-cases: derivative $(B)/7_final.odb
	@if $(PYTHON) ipc_950/leakage.py --def $(B)/7_final.def --platform $(PLATFORM_DIR) --stage "1.0 final" --budget-mw $(DERIVATIVE_LEAKAGE_BUDGET) > $(DERIVATIVE_B)/reports/leakage_bad.txt; then \
	  cat $(DERIVATIVE_B)/reports/leakage_bad.txt; echo "derivative leakage bad case: passed, but must fail"; exit 1; fi; \
	  grep -q 'OVER the budget' $(DERIVATIVE_B)/reports/leakage_bad.txt && tail -1 $(DERIVATIVE_B)/reports/leakage_bad.txt && echo "derivative leakage bad case: refused, as it must be"
	@if $(PYTHON) flow/floorplan_check.py --leave-out-fill --def $(DERIVATIVE_B)/7_final.def --chains $(DERIVATIVE_B)/scan_chains.txt \
	  --config signoff/ipc_16k.toml --flow flow/ipc_16k > $(DERIVATIVE_B)/reports/floorplan_bad.txt; then \
	  cat $(DERIVATIVE_B)/reports/floorplan_bad.txt; echo "derivative floorplan bad case: passed, but must fail"; exit 1; fi; \
	  grep -q "the die is (0.00 0.00 197.75 124.47), not the frozen (0.00 0.00 191.97 120.69)" $(DERIVATIVE_B)/reports/floorplan_bad.txt \
	    && echo "derivative floorplan bad case: refused, as it must be"

# Every synchronizer stage LVT on the final netlist (the all-RVT synthesized
# netlist is the bad case), and the time that each first stage leaves to
# resolve at SS in the functional and BIST modes.
derivative-synchronizers: derivative
	$(PYTHON) ipc_950/synchronizers.py --netlist $(DERIVATIVE_B)/7_final.v
	@if $(PYTHON) ipc_950/synchronizers.py --netlist $(DERIVATIVE_B)/1_synth.v > $(DERIVATIVE_B)/reports/synchronizers_bad.txt; then \
	  echo "synchronizer bad case: passed, but must fail"; exit 1; fi; \
	  echo "synchronizer bad case: refused, $$(tail -1 $(DERIVATIVE_B)/reports/synchronizers_bad.txt)"
	@for mode in func mbist; do \
	  BUILD_DIR=$(DERIVATIVE_B) SYNC_MODE=$$mode SYNC_SDC=constraints/ipc_16k/ipc_16k_$$mode.sdc SYNC_REPORT=$(DERIVATIVE_B)/reports/sync_resolution_$$mode.txt $(STA) -no_init -exit ipc_16k/sync_resolution.tcl \
	    > $(DERIVATIVE_B)/logs/sync_resolution_$$mode.log 2>&1 || { tail -20 $(DERIVATIVE_B)/logs/sync_resolution_$$mode.log; exit 1; }; \
	  tail -1 $(DERIVATIVE_B)/logs/sync_resolution_$$mode.log; sort -k3 -n $(DERIVATIVE_B)/reports/sync_resolution_$$mode.txt | head -3; \
	done

# HAND-OFF VIEWS
.PHONY: derivative-views derivative-release-views
derivative-views: derivative
	$(DERIVATIVE_MAKE) release-1.0-views

derivative-release-views: derivative-views
	$(DERIVATIVE_MAKE) release-views RELEASE_DIR=views/2.0

derivative-picture: derivative
	$(KLAYOUT_PYTHON) flow/picture.py $(DERIVATIVE_B)/7_final.def doc/layout_2_0.png $(PICTURE_LEFS)

# The derivative's whole sign-off, then its worst paths and the project's
# checks on its final netlist; the four-state check needs the derivative's
# harness.
derivative-signoff: derivative-views derivative-floorplan-check derivative-leakage derivative-synchronizers derivative-bad-cases $(DERIVATIVE_XHARNESS)
	signoff run signoff/ipc_16k.toml $(SIGNOFF_FLAGS)
	$(DERIVATIVE_MAKE) worst-paths SIGNOFF_OUT=build/signoff/ipc_16k
	$(DERIVATIVE_CHECKS) checks check-bad-cases
	$(DERIVATIVE_MAKE) views-bad-case
	$(MAKE) --no-print-directory derivative-idle-gates derivative-idle-gates-bad-case
	$(MAKE) --no-print-directory abstract-check abstract-check-bad-case ABSTRACT_RELEASE=2.0

.PHONY: derivative-gds
derivative-gds: derivative
	$(DERIVATIVE_MAKE) gds

# IDLE CLOCK GATES
# The idle run on the derivative's RTL in the simulator, where the project's
# clock gate model reports every enable that is high or unknown while the
# testbench holds an idle window.
DERIVATIVE_IDLE_GATES := $(DERIVATIVE_B)/idle_gates
.PHONY: derivative-idle-gates derivative-idle-gates-bad-case
derivative-idle-gates: derivative-src
	@mkdir -p $(DERIVATIVE_IDLE_GATES)
	@$(PYTHON) checks/idle_gates.py --source $(DERIVATIVE_SRC) --log $(DERIVATIVE_IDLE_GATES)/idle.log --report $(DERIVATIVE_IDLE_GATES)/idle_gates.txt

# The bad case: a copy of the sources with mutant 94 of the second draw, which
# must be refused for thread 68's privileged-ring gate alone.
IDLE_GATES_BAD := $(DERIVATIVE_IDLE_GATES)/mutant94
derivative-idle-gates-bad-case: derivative-src
	@rm -rf $(IDLE_GATES_BAD) && mkdir -p $(IDLE_GATES_BAD)
	@cp -r $(DERIVATIVE_SRC)/rtl $(DERIVATIVE_SRC)/tb $(DERIVATIVE_SRC)/design.json $(IDLE_GATES_BAD)/
	@sed -i -f tests/cases/idle_gates_mutant94.sed $(IDLE_GATES_BAD)/rtl/ipc_thread_rings.sv
	@if cmp -s $(DERIVATIVE_SRC)/rtl/ipc_thread_rings.sv $(IDLE_GATES_BAD)/rtl/ipc_thread_rings.sv; then \
	  echo "idle gates bad case: the mutant's sed script changed nothing"; exit 1; fi
	@if $(PYTHON) checks/idle_gates.py --source $(IDLE_GATES_BAD) --log $(IDLE_GATES_BAD)/idle.log --report $(IDLE_GATES_BAD)/idle_gates.txt \
	  > $(IDLE_GATES_BAD)/check.out; then cat $(IDLE_GATES_BAD)/check.out; echo "idle gates bad case: passed, but must fail"; exit 1; fi; \
	  if ! grep -q '^CHECK idle-gates FAIL .*open: u_ring_array\.g_thread\[68\]\.u_rings\.u_privileged_gate$$' $(IDLE_GATES_BAD)/check.out; then \
	    cat $(IDLE_GATES_BAD)/check.out; echo "idle gates bad case: failed, but not for thread 68's privileged-ring gate alone"; exit 1; fi; \
	  echo "idle gates bad case: refused, $$(cat $(IDLE_GATES_BAD)/check.out)"
