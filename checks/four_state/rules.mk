# Four-state simulation after reset, on the RTL and the routed netlists of both levels

BUILD            ?= build
SIMULATE_NETLIST ?= tools/simulate_netlist.sh
FOUR_STATE       := checks/four_state/four_state.py
FOUR_STATE_OUT   ?= $(BUILD)/four_state

FOUR_STATE_SLICE_NETLIST := $(BUILD)/psw_slice/final/psw_slice.v
FOUR_STATE_TOP_NETLIST   := $(BUILD)/narita_psw/final/narita_psw.v

FOUR_STATE_RUNS := slice-rtl top-rtl slice-netlist top-netlist
FOUR_STATE_ARGS_slice-rtl     = --level slice --design designs/psw_slice.json
FOUR_STATE_ARGS_top-rtl       = --level top --design designs/narita_psw.json
FOUR_STATE_ARGS_slice-netlist = --level slice --netlist $(FOUR_STATE_SLICE_NETLIST)
FOUR_STATE_ARGS_top-netlist   = --level top --netlist $(FOUR_STATE_TOP_NETLIST) --slice-netlist $(FOUR_STATE_SLICE_NETLIST)

.PHONY: four-state four-state-faults $(addprefix four-state-,$(FOUR_STATE_RUNS))

four-state: $(addprefix four-state-,$(FOUR_STATE_RUNS))

four-state-slice-netlist: $(FOUR_STATE_SLICE_NETLIST)
four-state-top-netlist: $(FOUR_STATE_SLICE_NETLIST) $(FOUR_STATE_TOP_NETLIST)

$(addprefix four-state-,$(FOUR_STATE_RUNS)):
	@mkdir -p $(FOUR_STATE_OUT)
	@$(FOUR_STATE) $(FOUR_STATE_ARGS_$(@:four-state-%=%)) --simulate $(SIMULATE_NETLIST) \
	    --out $(FOUR_STATE_OUT)/$(@:four-state-%=%) > $(FOUR_STATE_OUT)/$(@:four-state-%=%).log 2>&1; \
	    status=$$?; cat $(FOUR_STATE_OUT)/$(@:four-state-%=%).log; exit $$status

# Bad input: a copy of the RTL with one control flop's reset removed must make a control output fail
four-state-faults:
	@mkdir -p $(FOUR_STATE_OUT)
	@missed=0; \
	for level in slice top; do \
	    if [ $$level = slice ]; then design=designs/psw_slice.json; else design=designs/narita_psw.json; fi; \
	    log=$(FOUR_STATE_OUT)/fault_$$level.log; \
	    $(FOUR_STATE) --level $$level --design $$design --fault --simulate $(SIMULATE_NETLIST) \
	        --out $(FOUR_STATE_OUT)/fault_$$level > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 1 ] && grep -q '^PASS simulation' $$log && grep -q '^FAIL control' $$log; then \
	        echo "PASS fault $$level caught: $$(grep '^FAIL control' $$log | head -n 1)"; \
	    else \
	        echo "FAIL fault $$level not caught (exit $$status), see $$log"; missed=1; \
	    fi; \
	done; \
	if [ $$missed -eq 0 ]; then echo "CHECK PASS four_state_faults"; else echo "CHECK FAIL four_state_faults"; fi; \
	exit $$missed
