BUILD_DIR ?= build/ipc
NUM_THREADS ?= $(shell sed -n 's/.*NUM_THREADS_BUILT = \([0-9]*\).*/\1/p' rtl/ipc_pkg.sv)
FLOW_THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MACROS := fakeram_256x64 fakeram7_256x32 fakeram7_128x64
DESIGN_FILE ?= design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
SDC_FILES ?= $(wildcard constraints/*.sdc)
FLOW_DIR ?= flow/ipc
SYNTH_SCRIPT ?= tools/synth.tcl
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

export BUILD_DIR PLATFORM_DIR MACROS FLOW_DIR

B := $(BUILD_DIR)

.PHONY: model all synth floorplan power place clock route final gds views picture ci signoff-function signoff worst-paths early floorplan-check check-bad-case power-sources clean-flow
all: gds

# CONTENT STAMPS
# A stage is redone only when the content of its inputs changes: its stamp
# holds a sum of their files and settings and is rewritten only on a change,
# so dates left by a checkout or a kept build folder do not count.
define content_sum
	@mkdir -p $(dir $1)
	@{ sha256sum $2; echo '$3'; } | sha256sum > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

FORCE:

FLOW_COMMON := $(FLOW_DIR)/setup.tcl $(SDC_FILES)

$(B)/1_synth.sum: FORCE
	$(call content_sum,$@,$(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES),NUM_THREADS=$(NUM_THREADS) MACROS=$(MACROS))
$(B)/2_floorplan.sum: FORCE | $(B)/1_synth.v
	$(call content_sum,$@,$(B)/1_synth.v $(FLOW_DIR)/floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON),)
$(B)/3_power.sum: FORCE | $(B)/2_floorplan.odb
	$(call content_sum,$@,$(B)/2_floorplan.odb $(FLOW_DIR)/power.tcl $(FLOW_COMMON),)
$(B)/4_place.sum: FORCE | $(B)/3_power.odb
	$(call content_sum,$@,$(B)/3_power.odb $(FLOW_DIR)/place.tcl flow/ipc/checks.tcl flow/scan_stitch.tcl $(FLOW_COMMON),)
$(B)/5_clock.sum: FORCE | $(B)/4_place.odb
	$(call content_sum,$@,$(B)/4_place.odb $(FLOW_DIR)/clock.tcl $(FLOW_COMMON),)
$(B)/6_route.sum: FORCE | $(B)/5_clock.odb
	$(call content_sum,$@,$(B)/5_clock.odb $(FLOW_DIR)/route.tcl $(FLOW_COMMON),)
$(B)/7_final.sum: FORCE | $(B)/6_route.odb
	$(call content_sum,$@,$(B)/6_route.odb $(FLOW_DIR)/eco.tcl $(FLOW_COMMON),)

include tools/flow.mk

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
power: $(B)/3_power.odb
place: $(B)/4_place.odb
clock: $(B)/5_clock.odb
route: $(B)/6_route.odb
final: $(B)/7_final.odb

# GDS AND VIEWS
# One stamp for everything written from the routed layout, so that a checkout's
# dates do not redo them.
VIEW_INPUTS := $(B)/7_final.odb $(B)/7_final.def flow/gds.py $(FLOW_DIR)/views.tcl flow/ipc/abstract.tcl $(FLOW_DIR)/mode_sdc.tcl \
  flow/ipc/mode_sdc_check.tcl flow/ipc/routed_timing.tcl flow/mode_sdc_compare.py flow/views_report.py $(FLOW_COMMON)
$(B)/views.sum: FORCE | $(B)/7_final.odb
	$(call content_sum,$@,$(VIEW_INPUTS),)

$(B)/ipc.gds: $(B)/views.sum
	$(KLAYOUT_PYTHON) flow/gds.py $(B)/7_final.def $@
gds: $(B)/ipc.gds

# HAND-OFF VIEWS
# GDS, abstract, timing models at SS and FF, netlist, parasitics, and the
# constraints of each mode written out without sign-off's arrival procedures. The
# abstract and the models are released into views/ by release-views.
VIEWS := $(B)/views
VIEW_MODES := func shift mbist
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/ipc_$(mode).sdc)
VIEW_SDCS_FF := $(foreach mode,$(VIEW_MODES),$(VIEWS)/ipc_$(mode)_ff.sdc)
VIEW_CHECKS := $(VIEW_MODES) $(addsuffix _ff,$(VIEW_MODES))
VIEW_FILES := $(B)/ipc.gds $(VIEWS)/ipc.lef $(VIEWS)/ipc_ss.lib $(VIEWS)/ipc_ff.lib $(B)/7_final.v $(B)/7_final.spef $(VIEW_SDCS) $(VIEW_SDCS_FF)
RELEASED_VIEWS := ipc.lef ipc_ss.lib ipc_ff.lib
VIEW_MODE_SDC ?= constraints/ipc_func.sdc
STA ?= sta

.PHONY: release-views integration-tables views-bad-case
# make views writes the views of every release; release-1.0-views those of
# the build folder alone, which the 1.1, 1.2 and 1.3 targets run on their own.
.PHONY: release-1.0-views
views: release-1.0-views eco-views pwr-views grade-views grade-eco-views derivative-views

release-1.0-views: $(VIEW_FILES) $(VIEWS)/check/mode_sdc.txt $(VIEWS)/views_report.rst
	@cat $(VIEWS)/check/mode_sdc.txt
	@echo "tables of the integration notes: $(VIEWS)/views_report.rst"
	@ls -l $(VIEW_FILES)

# Each mode's constraints are written from a timing run of the routed layout
# at SS, and again at FF, as sign-off reads them, and read back in a run of
# their own at the same corner.
$(VIEW_SDCS): $(VIEWS)/ipc_%.sdc: $(B)/views.sum
	@mkdir -p $(VIEWS)/check $(B)/logs
	VIEW_MODE=$* $(STA) -no_init -exit $(FLOW_DIR)/mode_sdc.tcl > $(B)/logs/views_sdc_$*.log 2>&1 || { tail -20 $(B)/logs/views_sdc_$*.log; exit 1; }

$(VIEW_SDCS_FF): $(VIEWS)/ipc_%_ff.sdc: $(B)/views.sum
	@mkdir -p $(VIEWS)/check $(B)/logs
	VIEW_MODE=$* VIEW_CORNER=ff $(STA) -no_init -exit $(FLOW_DIR)/mode_sdc.tcl > $(B)/logs/views_sdc_$*_ff.log 2>&1 || { tail -20 $(B)/logs/views_sdc_$*_ff.log; exit 1; }

$(VIEWS)/check/%_written.slacks: $(VIEWS)/ipc_%.sdc
	VIEW_CORNER=$(if $(filter %_ff,$*),ff,ss) VIEW_SDC=$< VIEW_SLACKS=$@ $(STA) -no_init -exit flow/ipc/mode_sdc_check.tcl > $(B)/logs/views_sdc_check_$*.log 2>&1 || { tail -20 $(B)/logs/views_sdc_check_$*.log; exit 1; }

$(VIEWS)/check/mode_sdc.txt: $(foreach check,$(VIEW_CHECKS),$(VIEWS)/check/$(check)_written.slacks)
	@$(PYTHON) flow/mode_sdc_compare.py --views $(VIEWS) --logs $(B)/logs $(VIEW_CHECKS) > $@.new; \
	  status=$$?; if [ $$status -ne 0 ]; then cat $@.new; exit $$status; fi; mv $@.new $@

VIEWS_REPORT = $(PYTHON) flow/views_report.py --slow $(VIEWS)/ipc_ss.lib --fast $(VIEWS)/ipc_ff.lib --lef $(VIEWS)/ipc.lef \
  --mode-sdc $(VIEW_MODE_SDC) --shared-sdc constraints/ipc.sdc --arrivals $(VIEWS)/check/func_arrivals.txt \
  --slacks $(VIEWS)/check --modes $(VIEW_CHECKS) \
  --build "the layout of commit $$(git rev-parse --short HEAD) (layout input sum $$(cut -c1-12 $(B)/7_final.sum))"
$(VIEWS)/views_report.rst: $(VIEWS)/ipc_ss.lib $(VIEWS)/ipc_ff.lib $(VIEWS)/ipc.lef $(VIEWS)/check/mode_sdc.txt
	$(VIEWS_REPORT) > $@

# Tables of the integration notes, from the last views.
integration-tables: $(VIEWS)/views_report.rst
	$(VIEWS_REPORT) --doc doc/integration.rst > /dev/null

RELEASE_DIR ?= views
release-views: $(addprefix $(VIEWS)/,$(RELEASED_VIEWS))
	@mkdir -p $(RELEASE_DIR)
	cp $^ $(RELEASE_DIR)/

# The bad case raises one port delay of the functional constraints and names a
# port that does not exist; the comparison must name both.
VIEWS_BAD := $(VIEWS)/bad
views-bad-case: $(VIEWS)/check/mode_sdc.txt
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)/check $(VIEWS_BAD)/logs
	@sed -f tests/cases/mode_sdc_damaged.sed $(VIEWS)/ipc_func.sdc > $(VIEWS_BAD)/ipc_func.sdc
	@cp $(VIEWS)/check/func_signoff.slacks $(VIEWS_BAD)/check/
	@VIEW_SDC=$(VIEWS_BAD)/ipc_func.sdc VIEW_SLACKS=$(VIEWS_BAD)/check/func_written.slacks $(STA) -no_init -exit flow/ipc/mode_sdc_check.tcl > $(VIEWS_BAD)/logs/views_sdc_check_func.log 2>&1
	@if $(PYTHON) flow/mode_sdc_compare.py --views $(VIEWS_BAD) --logs $(VIEWS_BAD)/logs func > $(VIEWS_BAD)/mode_sdc.txt; then \
	  cat $(VIEWS_BAD)/mode_sdc.txt; echo "views bad case: passed, but must fail"; exit 1; fi; \
	  cat $(VIEWS_BAD)/mode_sdc.txt; \
	  grep -q 'tm_input max slack' $(VIEWS_BAD)/mode_sdc.txt && grep -q 'no_such_port' $(VIEWS_BAD)/mode_sdc.txt \
	    && echo "views bad case: refused, as it must be"

PICTURE_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
picture: $(B)/7_final.odb
	$(KLAYOUT_PYTHON) flow/picture.py $(B)/$(or $(PICTURE_STAGE),7_final).def doc/layout.png $(PICTURE_LEFS)

# CHECKS
floorplan-check: $(B)/4_place.odb
	$(PYTHON) flow/floorplan_check.py --def $(B)/4_place.def --chains $(B)/scan_chains.txt --config signoff/ipc.toml > $(B)/reports/floorplan_check.txt; \
	  status=$$?; cat $(B)/reports/floorplan_check.txt; exit $$status

# The bad case has a turned macro, a port on the wrong edge and a chain that
# mixes clocks; the check must name each of them.
check-bad-case:
	@$(PYTHON) flow/floorplan_check.py --def tests/cases/floorplan_bad.def > $(B)/reports/floorplan_bad.txt; \
	  status=$$?; cat $(B)/reports/floorplan_bad.txt; \
	  test $$status -eq 1 && grep -q 'is turned W' $(B)/reports/floorplan_bad.txt \
	    && grep -q 'tm_req_valid is on the south edge' $(B)/reports/floorplan_bad.txt \
	    && grep -q 'mixes the clocks clk, pclk' $(B)/reports/floorplan_bad.txt \
	    && echo "floorplan check: the bad case is refused, as it must be"
	@rm -rf $(B)/reports/floorplan_moved && mkdir -p $(B)/reports/floorplan_moved && cp flow/ipc/*.tcl $(B)/reports/floorplan_moved/
	@sed -i -f tests/cases/floorplan_moved.sed $(B)/reports/floorplan_moved/floorplan.tcl
	@sed -f tests/cases/floorplan_moved.sed $(B)/4_place.def > $(B)/reports/floorplan_moved.def
	@$(PYTHON) flow/floorplan_check.py --def $(B)/reports/floorplan_moved.def --flow $(B)/reports/floorplan_moved > $(B)/reports/floorplan_moved.txt; \
	  status=$$?; grep -E '^(outline|PASS|FAIL)' $(B)/reports/floorplan_moved.txt; \
	  test $$status -eq 1 && grep -q "the die is (0.00 0.00 193.86 121.77), not the frozen" $(B)/reports/floorplan_moved.txt \
	    && grep -q "floorplan script's die_box {0 0 193.86 121.77} is not the frozen" $(B)/reports/floorplan_moved.txt \
	    && echo "floorplan check: the moved outline is refused, as it must be"

power-sources: $(B)/3_power.odb
	$(PYTHON) flow/floorplan_check.py --def $(B)/3_power.def --print-sources

early: $(B)/4_place.odb
	signoff run signoff/ipc.toml --early $(B)/4_place.def

# Each step runs whatever the one before gave; the last line counts them.
CI_STEPS := signoff-function place equivalence early floorplan-check check-bad-case eco-bench pwr-lock grade-lock grade-eco-lock derivative-bench derivative-early

signoff-function:
	signoff run signoff/ipc.toml --only lock,design,bench,coverage,mutants

# Protocol models, run outside CI.
model:
	$(MAKE) -C model

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# The whole sign-off, then the project's own checks of the targets that it
# does not measure, for every release. The 950 MHz grade comes first, once the
# 1.0 layout that its frozen check compares with is built; the derivative,
# in a build folder of its own, comes last.
# SIGNOFF_FLAGS=--release applies the release bars, --record writes the figures.
SIGNOFF_FLAGS ?=
.PHONY: ipc-signoff
signoff:
	$(MAKE) --no-print-directory grade-signoff
	$(MAKE) --no-print-directory grade-eco-signoff
	$(MAKE) --no-print-directory ipc-signoff
	$(MAKE) --no-print-directory eco-signoff
	$(MAKE) --no-print-directory pwr-signoff
	$(MAKE) --no-print-directory derivative-signoff

ipc-signoff: release-1.0-views floorplan-check
	signoff run signoff/ipc.toml $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory worst-paths checks check-bad-cases views-bad-case
	$(MAKE) --no-print-directory abstract-check abstract-check-bad-case ABSTRACT_RELEASE=1.0

# The worst paths and port margins of the last whole sign-off, for its run record.
SIGNOFF_OUT ?= build/signoff/ipc
worst-paths:
	@mkdir -p $(B)/reports
	$(PYTHON) flow/worst_paths.py --out $(SIGNOFF_OUT) > $(B)/reports/worst_paths.rst.new && mv $(B)/reports/worst_paths.rst.new $(B)/reports/worst_paths.rst
	@echo "worst paths: $(B)/reports/worst_paths.rst"

include checks/checks.mk
include eco/eco.mk
include pwr/pwr.mk
include ipc_950/grade.mk
include ipc_950_eco/grade_eco.mk
include ipc_16k/derivative.mk
include flow/abstract.mk

clean-flow:
	rm -rf $(B)
