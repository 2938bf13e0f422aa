# IDLE CLOCK GATES OF THE GRADE
# The derivative's idle clock-gate check on the grade's RTL, which 1.3 and 1.4
# share. A copy of the grade's sources gets the idle window counts and the
# clock gate model's report in its testbench (ipc_950_eco/idle_tb.patch); the
# grade's own sources and the locked testbench are not changed.
GRADE_IDLE_GATES := $(GRADE_ECO_B)/idle_gates
GRADE_IDLE_SRC := $(GRADE_IDLE_GATES)/src
GRADE_IDLE_READS := checks/idle_gates.py tools/rtl_sim.sh
GRADE_IDLE_PERIOD_NS := 1.052

$(GRADE_IDLE_SRC)/design.json: $(GRADE_SRC)/design.json ipc_950_eco/idle_tb.patch
	@rm -rf $(GRADE_IDLE_SRC) && mkdir -p $(GRADE_IDLE_SRC)
	@cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_IDLE_SRC)/
	@patch -s -p1 -d $(GRADE_IDLE_SRC) --no-backup-if-mismatch < ipc_950_eco/idle_tb.patch
	@cp $(GRADE_SRC)/design.json $@
	@echo "grade idle gates: $(GRADE_SRC) with ipc_950_eco/idle_tb.patch in $(GRADE_IDLE_SRC)"

.PHONY: grade-idle-gates grade-idle-gates-bad-case
grade-idle-gates: $(GRADE_IDLE_SRC)/design.json $(GRADE_IDLE_READS)
	@CHECK_PERIOD_NS=$(GRADE_IDLE_PERIOD_NS) $(PYTHON) checks/idle_gates.py --source $(GRADE_IDLE_SRC) \
	  --log $(GRADE_IDLE_GATES)/idle.log --report $(GRADE_IDLE_GATES)/idle_gates.txt

# The bad case: a copy with mutant 23 of the second draw, which must be
# refused for the APB register file's root gate alone.
GRADE_IDLE_BAD := $(GRADE_IDLE_GATES)/mutant23
grade-idle-gates-bad-case: $(GRADE_IDLE_SRC)/design.json $(GRADE_IDLE_READS) tests/cases/idle_gates_mutant23.sed
	@rm -rf $(GRADE_IDLE_BAD) && mkdir -p $(GRADE_IDLE_BAD)
	@cp -r $(GRADE_IDLE_SRC)/rtl $(GRADE_IDLE_SRC)/tb $(GRADE_IDLE_SRC)/design.json $(GRADE_IDLE_BAD)/
	@sed -i -f tests/cases/idle_gates_mutant23.sed $(GRADE_IDLE_BAD)/rtl/ipc_apb_regs.sv
	@if cmp -s $(GRADE_IDLE_SRC)/rtl/ipc_apb_regs.sv $(GRADE_IDLE_BAD)/rtl/ipc_apb_regs.sv; then \
	  echo "grade idle gates bad case: the mutant's sed script changed nothing"; exit 1; fi
	@if CHECK_PERIOD_NS=$(GRADE_IDLE_PERIOD_NS) $(PYTHON) checks/idle_gates.py --source $(GRADE_IDLE_BAD) \
	  --log $(GRADE_IDLE_BAD)/idle.log --report $(GRADE_IDLE_BAD)/idle_gates.txt > $(GRADE_IDLE_BAD)/check.out; then \
	  cat $(GRADE_IDLE_BAD)/check.out; echo "grade idle gates bad case: passed, but must fail"; exit 1; fi; \
	  if ! grep -q '^CHECK idle-gates FAIL .*open: u_apb_regs\.u_root_gate$$' $(GRADE_IDLE_BAD)/check.out; then \
	    cat $(GRADE_IDLE_BAD)/check.out; echo "grade idle gates bad case: failed, but not for the APB register file's root gate alone"; exit 1; fi; \
	  echo "grade idle gates bad case: refused, $$(cat $(GRADE_IDLE_BAD)/check.out)"

# RESET TERMS OF THE GATE ENABLES
# Every gate enable of the grade's RTL must be ORed with its domain's reset,
# but for the gates that the design plan lists (Clock gating).
GRADE_GATE_RESETS_BAD := $(GRADE_IDLE_GATES)/mutant2
.PHONY: grade-gate-resets grade-gate-resets-bad-case
grade-gate-resets: $(GRADE_SRC)/design.json checks/gate_resets.py
	@mkdir -p $(GRADE_IDLE_GATES)
	@$(PYTHON) checks/gate_resets.py --source $(GRADE_SRC) --report $(GRADE_IDLE_GATES)/gate_resets.txt

# The bad case: a copy with mutant 2 of the second draw, which must be refused
# for the intake's capture gate alone.
grade-gate-resets-bad-case: $(GRADE_SRC)/design.json checks/gate_resets.py tests/cases/gate_resets_mutant2.sed
	@rm -rf $(GRADE_GATE_RESETS_BAD) && mkdir -p $(GRADE_GATE_RESETS_BAD)
	@cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/design.json $(GRADE_GATE_RESETS_BAD)/
	@sed -i -f tests/cases/gate_resets_mutant2.sed $(GRADE_GATE_RESETS_BAD)/rtl/ipc_intake.sv
	@if cmp -s $(GRADE_SRC)/rtl/ipc_intake.sv $(GRADE_GATE_RESETS_BAD)/rtl/ipc_intake.sv; then \
	  echo "grade gate resets bad case: the mutant's sed script changed nothing"; exit 1; fi
	@if $(PYTHON) checks/gate_resets.py --source $(GRADE_GATE_RESETS_BAD) --report $(GRADE_GATE_RESETS_BAD)/gate_resets.txt \
	  > $(GRADE_GATE_RESETS_BAD)/check.out; then cat $(GRADE_GATE_RESETS_BAD)/check.out; echo "grade gate resets bad case: passed, but must fail"; exit 1; fi; \
	  if ! grep -q '^CHECK gate-resets FAIL 1 of [0-9]* gate instances without their reset term: u_capture_gate in ipc_intake$$' $(GRADE_GATE_RESETS_BAD)/check.out; then \
	    cat $(GRADE_GATE_RESETS_BAD)/check.out; echo "grade gate resets bad case: failed, but not for the intake's capture gate alone"; exit 1; fi; \
	  echo "grade gate resets bad case: refused, $$(cat $(GRADE_GATE_RESETS_BAD)/check.out)"
