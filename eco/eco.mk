# RELEASE 1.1: THE FUNCTIONAL ECO
# The 1.0 sources stay as they are. The change is a pair of patches, applied to
# a copy of the sources under $(ECO_B)/src, which is then synthesized with the
# 1.0 synthesis script and settings and patched into the 1.0 routed layout.

ECO_B := build/eco
ECO_SRC := $(ECO_B)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_SOURCES := $(shell find rtl tb constraints -type f | sort) design.json eco/design.json tools/synth.tcl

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
	  --out-tcl $@ --out-chains $(ECO_B)/scan_chains.txt --report $(ECO_B)/reports/patch.txt

# THE ECO STAGE
$(ECO_B)/7_final.sum: FORCE | $(ECO_B)/patch.tcl
	$(call content_sum,$@,$(ECO_B)/patch.tcl $(B)/7_final.odb eco/eco.tcl $(FLOW_COMMON),)

# The placed views of 1.0 stand for the ECO's, which changes no early stage.
$(ECO_B)/2_floorplan.def $(ECO_B)/4_place.def: $(ECO_B)/%: $(B)/% $(ECO_B)/1_synth.v
	cp $< $@

$(ECO_B)/ipc.gds: $(ECO_B)/7_final.odb
	$(KLAYOUT_PYTHON) flow/gds.py $(ECO_B)/7_final.def $@

.PHONY: eco
eco: $(ECO_B)/ipc.gds $(ECO_B)/2_floorplan.def $(ECO_B)/4_place.def

include tools/eco.mk
