# RELEASE 1.1: THE FUNCTIONAL ECO
# The 1.0 sources stay as they are. The change is a pair of patches, applied to
# a copy of the sources under $(ECO_B)/src, which is then synthesized with the
# 1.0 synthesis script and settings and patched into the 1.0 routed layout.

ECO_B := build/eco
ECO_SRC := $(ECO_B)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_SOURCES := $(shell find rtl tb constraints \( -path constraints/ipc_950 -o -path constraints/ipc_16k \) -prune -o -type f -print | sort) design.json eco/design.json tools/synth.tcl

.PHONY: eco-src eco-bench
# The copy is redone only when a source or a patch has changed.
$(ECO_B)/src.sum: FORCE
	$(call content_sum,$@,$(ECO_SOURCES) $(ECO_PATCHES),)

$(ECO_SRC)/design.json: $(ECO_B)/src.sum
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tools
	@cp -r rtl tb constraints $(ECO_SRC)/
	@cp tools/synth.tcl $(ECO_SRC)/tools/
	@for patch in $(ECO_PATCHES); do \
	  if [ -s $$patch ]; then patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; fi; \
	done
	@sed 's|build/eco/src/||' eco/design.json > $@
	@echo "eco: sources of release 1.1 in $(ECO_SRC) ($(ECO_PATCHES) applied)"

eco-src: $(ECO_SRC)/design.json

# The function groups of the ECO's sign-off: lock, design and bench, run on
# the patched sources.
eco-bench: eco-src
	signoff run signoff/ipc_eco.toml --only lock,design,bench --out build/signoff/ipc_eco_bench

# FUNCTIONAL PATCH
# The new netlist's changed registers and new registers, with their cones, are
# turned into edits of the routed netlist; new cells go beside the APB
# register file and new flops into the nearest clk scan chain.
$(ECO_B)/patch.sum: FORCE | $(ECO_B)/1_synth.v $(B)/7_final.odb
	$(call content_sum,$@,$(ECO_B)/1_synth.v $(B)/7_final.v $(B)/7_final.def $(B)/scan_chains.txt eco/netlist_patch.py eco/changed_registers.txt,)

$(ECO_B)/patch.tcl: $(ECO_B)/patch.sum
	@mkdir -p $(ECO_B)/reports
	$(PYTHON) eco/netlist_patch.py --synth $(ECO_B)/1_synth.v --routed $(B)/7_final.v --def $(B)/7_final.def \
	  --chains $(B)/scan_chains.txt --changed eco/changed_registers.txt --region u_apb_regs. \
	  --out-tcl $@ --out-chains $(ECO_B)/scan_chains.txt --out-frozen $(ECO_B)/frozen.toml --report $(ECO_B)/reports/patch.txt

# Sign-off's frozen exceptions are committed; the ECO's sign-off refuses a
# stale copy.
.PHONY: eco-frozen-list eco-frozen-current
eco-frozen-list: $(ECO_B)/patch.tcl
	cp $(ECO_B)/frozen.toml signoff/ipc_eco_frozen.toml

eco-frozen-current: $(ECO_B)/patch.tcl
	@cmp -s $(ECO_B)/frozen.toml signoff/ipc_eco_frozen.toml || { echo "signoff/ipc_eco_frozen.toml is not the patch's list: run make eco-frozen-list"; exit 1; }

# THE ECO STAGE
# The placed views are copied first: the checks take a final view older than
# a placed one for a flow still running.
$(ECO_B)/7_final.sum: FORCE | $(ECO_B)/patch.tcl $(ECO_B)/2_floorplan.def $(ECO_B)/4_place.def
	$(call content_sum,$@,$(ECO_B)/patch.tcl $(B)/7_final.odb eco/eco.tcl $(FLOW_COMMON),)

# The placed views of 1.0 stand for the ECO's, which changes no early stage.
$(ECO_B)/2_floorplan.def $(ECO_B)/4_place.def: $(ECO_B)/%: $(B)/% $(ECO_B)/1_synth.v
	cp $< $@

# The GDS comes with the views (make eco-views).
.PHONY: eco
eco: $(ECO_B)/7_final.odb $(ECO_B)/2_floorplan.def $(ECO_B)/4_place.def

# VIEWS, CHECKS AND SIGN-OFF OF RELEASE 1.1
# The 1.0 targets run again on the ECO's build folder. The ECO's layout is
# taken as made (-o), and the nested make's own ECO rules point nowhere.
ECO_MAKE = $(MAKE) --no-print-directory -o $(ECO_B)/7_final.odb BUILD_DIR=$(ECO_B) ECO_B=$(ECO_B)/unused
ECO_CHECKS = $(ECO_MAKE) CHECK_SOURCE=$(ECO_B) CHECKS=build/checks-eco CHECK_TREE=$(ECO_SRC)

# The 1.1 layout with the cells of the patch in red.
eco-picture: eco
	PICTURE_HIGHLIGHT='^eco|g_counter\\[7\\]|increment\\[7\\]' $(KLAYOUT_PYTHON) flow/picture.py $(ECO_B)/7_final.def doc/layout_1_1.png $(PICTURE_LEFS)

.PHONY: eco-picture eco-views eco-views-compare eco-release-views eco-floorplan-check eco-checks eco-signoff
eco-views: eco
	$(ECO_MAKE) release-1.0-views

# Port timing of the two releases side by side, for the integration notes.
eco-views-compare: eco-views
	$(PYTHON) eco/views_compare.py --release 1.0=$(B)/views/views_report.rst --release 1.1=$(ECO_B)/views/views_report.rst > $(ECO_B)/views/compare.rst
	@tail -1 $(ECO_B)/views/compare.rst

eco-release-views: eco-views
	$(ECO_MAKE) release-views RELEASE_DIR=views/1.1

eco-floorplan-check: eco
	$(PYTHON) flow/floorplan_check.py --leave-out-fill --def $(ECO_B)/7_final.def --chains $(ECO_B)/scan_chains.txt --config signoff/ipc_eco.toml > $(ECO_B)/reports/floorplan_check.txt; \
	  status=$$?; cat $(ECO_B)/reports/floorplan_check.txt; exit $$status

eco-checks: eco
	$(ECO_CHECKS) checks check-bad-cases

eco-signoff: eco-frozen-current eco-views eco-floorplan-check
	signoff run signoff/ipc_eco.toml $(SIGNOFF_FLAGS)
	$(ECO_MAKE) worst-paths SIGNOFF_OUT=build/signoff/ipc_eco
	$(ECO_CHECKS) checks check-bad-cases
	$(ECO_MAKE) views-bad-case
	$(MAKE) --no-print-directory abstract-check abstract-check-bad-case ABSTRACT_RELEASE=1.1

include tools/eco.mk
