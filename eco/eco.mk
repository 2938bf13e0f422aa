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
