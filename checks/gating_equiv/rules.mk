# Proof of every clock-gated unit against release 1.1, with the test enable held at 0

GATING_EQUIV       := checks/gating_equiv/gating_equiv
GATING_EQUIV_OUT   ?= $(BUILD)/gating_equiv
GATING_EQUIV_JOBS  ?= 4
GATING_EQUIV_BUDGET ?= 600

.PHONY: gating-equiv gating-equiv-fault

gating-equiv:
	@mkdir -p $(GATING_EQUIV_OUT)
	@$(GATING_EQUIV) --out $(GATING_EQUIV_OUT)/units --prove $(PROVE_GATED_UNIT) \
	    --jobs $(GATING_EQUIV_JOBS) --budget $(GATING_EQUIV_BUDGET)

# Bad input: each fault (skid buffer, read port burst gate, top wiring) must give a difference
gating-equiv-fault:
	@mkdir -p $(GATING_EQUIV_OUT)
	@$(GATING_EQUIV) --out $(GATING_EQUIV_OUT)/fault --prove $(PROVE_GATED_UNIT) --fault
