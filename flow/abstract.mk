# ABSTRACT AGAINST THE GDS
# The released abstract of each release against the GDS in its build folder:
# outline, pin names, and every pin rectangle against the GDS pin shapes and
# labels. ABSTRACT_BUILD moves all build folders at once.
ABSTRACT_RELEASE ?= 1.0
ABSTRACT_RELEASES ?= 1.0 1.1 1.2 1.3 1.4 2.0
ABSTRACT_BUILD ?= build
ABSTRACT_FOLDER_1.0 := ipc
ABSTRACT_FOLDER_1.1 := eco
ABSTRACT_FOLDER_1.2 := pwr
ABSTRACT_FOLDER_1.3 := ipc_950
ABSTRACT_FOLDER_1.4 := ipc_950_eco
ABSTRACT_FOLDER_2.0 := ipc_16k
ABSTRACT_VIEWS_1.0 := views
ABSTRACT_VIEWS_1.1 := views/1.1
ABSTRACT_VIEWS_1.2 := views/1.2
ABSTRACT_VIEWS_1.3 := views/1.3
ABSTRACT_VIEWS_1.4 := views/1.4
ABSTRACT_VIEWS_2.0 := views/2.0
abstract_lef = $(ABSTRACT_VIEWS_$(1))/ipc.lef
abstract_gds = $(ABSTRACT_BUILD)/$(ABSTRACT_FOLDER_$(1))/ipc.gds
ABSTRACT_LEF ?= $(call abstract_lef,$(ABSTRACT_RELEASE))
ABSTRACT_GDS ?= $(call abstract_gds,$(ABSTRACT_RELEASE))
ABSTRACT_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
ABSTRACT_OUT ?= build/abstract
ABSTRACT_RUN = $(KLAYOUT_PYTHON) flow/abstract_check.py --tech $(ABSTRACT_TECH) --release $(ABSTRACT_RELEASE)

.PHONY: abstract-check abstract-checks abstract-check-bad-case

# The GDS is not built here: a missing one fails the check.
abstract-check:
	@test -n "$(ABSTRACT_FOLDER_$(ABSTRACT_RELEASE))" || { echo "CHECK abstract FAIL $(ABSTRACT_RELEASE): not run, no such release"; exit 2; }
	@mkdir -p $(ABSTRACT_OUT)
	@$(ABSTRACT_RUN) --lef $(ABSTRACT_LEF) --gds $(ABSTRACT_GDS) > $(ABSTRACT_OUT)/abstract_$(ABSTRACT_RELEASE).txt; \
	  status=$$?; cat $(ABSTRACT_OUT)/abstract_$(ABSTRACT_RELEASE).txt; exit $$status

# Every release with its own files; ABSTRACT_LEF and ABSTRACT_GDS do not apply.
abstract-checks:
	@mkdir -p $(ABSTRACT_OUT); status=0; \
	$(foreach release,$(ABSTRACT_RELEASES),$(KLAYOUT_PYTHON) flow/abstract_check.py --tech $(ABSTRACT_TECH) --release $(release) \
	  --lef $(call abstract_lef,$(release)) --gds $(call abstract_gds,$(release)) > $(ABSTRACT_OUT)/abstract_$(release).txt || status=1; \
	  tail -1 $(ABSTRACT_OUT)/abstract_$(release).txt;) exit $$status

# BAD INPUTS
# A copy of the abstract with one signal pin moved 0.2 um along its edge must
# fail on that pin, which the good run does not name. The other cases cannot
# be read, and each must stop the check.
ABSTRACT_BAD := $(ABSTRACT_OUT)/bad_$(ABSTRACT_RELEASE)
ABSTRACT_MOVED_PIN := tm_req_valid
define abstract_bad_case
	@if $(ABSTRACT_RUN) $(2) > $(ABSTRACT_BAD)/$(1).txt 2>&1; then echo "abstract bad case $(1): passed, but must fail"; echo passed >> $(ABSTRACT_BAD)/verdicts; \
	elif ! grep -q -- '$(3)' $(ABSTRACT_BAD)/$(1).txt; then echo "abstract bad case $(1): failed, but not for '$(3)'"; echo other >> $(ABSTRACT_BAD)/verdicts; \
	else echo "abstract bad case $(1): refused, $$(grep -- '$(3)' $(ABSTRACT_BAD)/$(1).txt | head -1)"; echo refused >> $(ABSTRACT_BAD)/verdicts; fi
endef

abstract-check-bad-case:
	@rm -rf $(ABSTRACT_BAD) && mkdir -p $(ABSTRACT_BAD)
	@$(ABSTRACT_RUN) --lef $(ABSTRACT_LEF) --gds $(ABSTRACT_GDS) > $(ABSTRACT_BAD)/good.txt; \
	  test $$? -le 1 || { tail -1 $(ABSTRACT_BAD)/good.txt; echo "CHECK abstract-bad-case FAIL the good run did not run"; exit 1; }
	@! grep -q '^pin $(ABSTRACT_MOVED_PIN): ' $(ABSTRACT_BAD)/good.txt || { echo "CHECK abstract-bad-case FAIL the good run names $(ABSTRACT_MOVED_PIN)"; exit 1; }
	@$(KLAYOUT_PYTHON) tests/cases/abstract_moved_pin.py --pin $(ABSTRACT_MOVED_PIN) --by 0.2 0 $(ABSTRACT_LEF) > $(ABSTRACT_BAD)/moved_pin.lef
	@sed -f tests/cases/abstract_port_polygon.sed $(ABSTRACT_LEF) > $(ABSTRACT_BAD)/port_polygon.lef
	@sed -f tests/cases/abstract_no_pins.sed $(ABSTRACT_LEF) > $(ABSTRACT_BAD)/no_pins.lef
	@$(KLAYOUT_PYTHON) tests/cases/abstract_unlabelled.py $(ABSTRACT_GDS) $(ABSTRACT_BAD)/no_labels.gds
	$(call abstract_bad_case,moved_pin,--lef $(ABSTRACT_BAD)/moved_pin.lef --gds $(ABSTRACT_GDS),^pin $(ABSTRACT_MOVED_PIN): .* moved by)
	$(call abstract_bad_case,port_polygon,--lef $(ABSTRACT_BAD)/port_polygon.lef --gds $(ABSTRACT_GDS),pin $(ABSTRACT_MOVED_PIN): POLYGON in a port is not understood)
	$(call abstract_bad_case,no_pins,--lef $(ABSTRACT_BAD)/no_pins.lef --gds $(ABSTRACT_GDS),has no pins)
	$(call abstract_bad_case,no_labels,--lef $(ABSTRACT_LEF) --gds $(ABSTRACT_BAD)/no_labels.gds,the GDS holds no label)
	$(call abstract_bad_case,missing_gds,--lef $(ABSTRACT_LEF) --gds $(ABSTRACT_BAD)/missing.gds,no GDS)
	$(call abstract_bad_case,layer_map,--lef $(ABSTRACT_LEF) --gds $(ABSTRACT_GDS) --tech $(ABSTRACT_LEF),is not readable)
	@rm -f $(ABSTRACT_BAD)/no_labels.gds
	@refused=$$(grep -c refused $(ABSTRACT_BAD)/verdicts); total=$$(wc -l < $(ABSTRACT_BAD)/verdicts); \
	if [ $$refused -eq $$total ]; then echo "CHECK abstract-bad-case PASS $$refused of $$total bad inputs refused"; \
	else echo "CHECK abstract-bad-case FAIL $$refused of $$total bad inputs refused"; exit 1; fi
