BUILD := $(abspath $(CURDIR)/../build/model)
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16
MODELS := messages pipeline

# Each bug clears one switch of a model, and its run must find an error.
BUGS := \
  messages:FILL_WAITS_FOR_WRITEBACK \
  messages:PUSH_DRAINS_MATCH \
  messages:CHECK_EPOCH \
  messages:BACKLOG_BY_LEVEL \
  messages:RESET_AFTER_OLD_RESPONSES \
  messages:REBUILD_AFTER_OLD_WRITES \
  pipeline:TWO_CYCLE_CADENCE \
  pipeline:INVALIDATE_IN_ORDER \
  pipeline:FILL_WAITS_FOR_WRITEBACK \
  pipeline:PUSH_DRAINS_MATCH \
  pipeline:BACKLOG_BY_LEVEL \
  pipeline:ACKNOWLEDGE_CLEARS_FIRST

.PHONY: all check bugs tool clean
.DELETE_ON_ERROR:
.SECONDARY:

all: check

check: $(MODELS:%=$(BUILD)/%.log)

tool:
	@command -v $(RUMUR) >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD) tool
	$(RUMUR) --quiet --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%
	@echo "checking $*"
	@start=$$(date +%s); \
	$< > $@.run 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E "states, .* rules fired|error\(s\) found|No error found" $@.run; \
	grep -A2 "error trace for" $@.run | tail -1; \
	echo "$* took $$((end - start)) s"; \
	if [ $$status -ne 0 ]; then echo "$* failed, trace in $@.run"; exit 1; fi; \
	mv $@.run $@

# Bug runs use one thread so that the trace is a shortest one.
bugs: | $(BUILD) tool
	@failed=0; \
	for bug in $(BUGS); do \
	  model=$${bug%%:*}; switch=$${bug##*:}; \
	  name=$$model-$$(echo $$switch | tr A-Z_ a-z-); \
	  sed "s/^  $$switch: true;/  $$switch: false;/" $$model.m > $(BUILD)/$$name.m; \
	  grep -q "^  $$switch: false;" $(BUILD)/$$name.m || { echo "$$name: no switch $$switch"; failed=1; continue; }; \
	  $(RUMUR) --quiet --threads 1 --output $(BUILD)/$$name.c $(BUILD)/$$name.m || { failed=1; continue; }; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || { failed=1; continue; }; \
	  $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; \
	  if grep -q "error trace for" $(BUILD)/$$name.log; then \
	    echo "$$name: found $$(grep -A2 'error trace for' $(BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "$$name: no counterexample"; failed=1; \
	  fi; \
	done; \
	exit $$failed

clean:
	rm -rf $(BUILD)
