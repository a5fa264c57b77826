# Stand-in for the command's proof of slice mutant 15 (signoff/pending): the bench in lockstep with
# a copy of each slice that carries the mutant, every output compared at both clock edges.

LOCKSTEP       := checks/mutant_lockstep/lockstep
LOCKSTEP_OUT   ?= $(BUILD)/mutant_lockstep

.PHONY: mutant-lockstep mutant-lockstep-fault

mutant-lockstep:
	$(LOCKSTEP) --out $(LOCKSTEP_OUT)/mutant15 --simulate $(SIMULATE_BENCH)

# Bad input: the same bit stuck at 0 leaves lane 1 idle, so the copies' outputs must differ
mutant-lockstep-fault:
	@mkdir -p $(LOCKSTEP_OUT)
	@$(LOCKSTEP) --out $(LOCKSTEP_OUT)/fault --stuck 0 --simulate $(SIMULATE_BENCH) > $(LOCKSTEP_OUT)/fault.log 2>&1; \
	    status=$$?; tail -3 $(LOCKSTEP_OUT)/fault.log; \
	    if [ $$status -eq 1 ] && grep -q 'differs in' $(LOCKSTEP_OUT)/fault.log; then \
	        echo "CHECK PASS mutant_lockstep_fault: the idle lane changes slice outputs"; \
	    else echo "CHECK FAIL mutant_lockstep_fault: the idle lane was not seen"; exit 1; fi
