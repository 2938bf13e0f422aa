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
# a copy under $(DERIVATIVE_SRC).
DERIVATIVE_SRC := $(DERIVATIVE_B)/src
DERIVATIVE_PATCHES := ipc_16k/rtl.patch ipc_16k/tb.patch
$(DERIVATIVE_B)/src.sum: FORCE
	$(call content_sum,$@,$(ECO_SOURCES) $(ECO_PATCHES) $(DERIVATIVE_PATCHES) ipc_16k/design.json,)

$(DERIVATIVE_SRC)/design.json: $(DERIVATIVE_B)/src.sum | $(ECO_SRC)/design.json
	@rm -rf $(DERIVATIVE_SRC) && mkdir -p $(DERIVATIVE_B)
	@cp -r $(ECO_SRC) $(DERIVATIVE_SRC)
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
