# RELEASE 1.2 SESSIONS IN THE LAYOUT TOOL
# Trials run side by side, two threads each; the stage and its checks in
# other modes run one after another.
PWR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(PWR_B) PWR_START=$(ECO_B) PWR_SETUP_FLOOR=$(PWR_FLOOR) PWR_HOLD_MARGIN=$(PWR_HOLD_MARGIN) PWR_MAX_CELLS=$(PWR_MAX_CELLS)

$(PWR_TRIALS)/done: $(PWR_B)/trials.sum
	@rm -rf $(PWR_TRIALS) && mkdir -p $(PWR_TRIALS)
	@for mode in $(PWR_MODES); do for part in $(PWR_PARTS); do echo $$mode $$part; done; done | \
	  xargs -P $(PWR_JOBS) -n 2 sh -c '$(PWR_ENV) PWR_STEP=estimate PWR_MODE=$$0 PWR_PART=$$1/$(words $(PWR_PARTS)) PWR_OUT=$(PWR_TRIALS)/$$0_$$1.tsv \
	    $(LAYPNR) -threads 2 -exit pwr/trial.tcl > $(PWR_TRIALS)/$$0_$$1.log 2>&1 || { tail -5 $(PWR_TRIALS)/$$0_$$1.log; exit 255; }'
	@touch $@

# The swap in the functional mode, then each mode in turn mends what misses
# there, until a round of all three undoes nothing.
$(PWR_B)/7_final.odb: $(PWR_B)/7_final.sum $(addprefix $(PWR_B)/,$(PWR_COPIED))
	@mkdir -p $(PWR_B)/logs
	$(PWR_ENV) PWR_STEP=swap PWR_MODE=func PWR_ORDER=$(PWR_B)/order.tsv $(LAYPNR) -threads $(FLOW_THREADS) -exit pwr/swap.tcl > $(PWR_B)/logs/swap.log 2>&1 || { tail -30 $(PWR_B)/logs/swap.log; rm -f $@; exit 1; }
	@grep -E '^(candidates|baseline|swap|mend|result|pwr):' $(PWR_B)/logs/swap.log
	@for round in 1 2 3; do \
	  undone=0; \
	  for mode in shift mbist func; do \
	    $(PWR_ENV) PWR_STEP=verify PWR_MODE=$$mode $(LAYPNR) -threads $(FLOW_THREADS) -exit pwr/swap.tcl > $(PWR_B)/logs/verify_$$mode.log 2>&1 || { tail -30 $(PWR_B)/logs/verify_$$mode.log; rm -f $@; exit 1; }; \
	    grep -E '^(verify|result):' $(PWR_B)/logs/verify_$$mode.log; \
	    undone=$$((undone + $$(sed -n 's/^verify: mode [a-z]*, \([0-9]*\) swaps undone.*/\1/p' $(PWR_B)/logs/verify_$$mode.log))); \
	  done; \
	  if [ $$undone -eq 0 ]; then exit 0; fi; \
	done; echo "pwr: swaps were still undone after three rounds of checks"; rm -f $@; exit 1

pwr-match-sessions:
	@for mode in $(PWR_MODES); do \
	  $(PWR_ENV) BUILD_DIR=$(PWR_MATCH) PWR_START=$(PWR_MATCH_START) PWR_STEP=match PWR_MODE=$$mode PWR_PATHS=$(PWR_MATCH)/$${mode}_paths.tsv PWR_OUT=$(PWR_MATCH)/$${mode}_stage.tsv \
	    $(LAYPNR) -threads $(FLOW_THREADS) -exit pwr/trial.tcl > $(PWR_MATCH)/$$mode.log 2>&1 || { tail -20 $(PWR_MATCH)/$$mode.log; exit 1; }; \
	  grep '^match:' $(PWR_MATCH)/$$mode.log; \
	done > $(PWR_MATCH)/match.log; cat $(PWR_MATCH)/match.log
