# Scan shift simulation of every chain at both levels

BUILD            ?= build
SIMULATE_NETLIST ?= tools/simulate_netlist.sh
SCAN_SHIFT       := checks/scan_shift/scan_shift.py
SCAN_SHIFT_OUT   ?= $(BUILD)/scan_shift

SCAN_SLICE_NETLIST := $(BUILD)/psw_slice/final/psw_slice.v
SCAN_TOP_NETLIST   := $(BUILD)/narita_psw/final/narita_psw.v
SCAN_SLICE_CHAINS  := $(BUILD)/psw_slice/reports/scan_chains.txt
SCAN_TOP_CHAINS    := $(BUILD)/narita_psw/reports/scan_chains.txt

# The top's feed segments are counted in the stitch log, since its chain report lists only the
# chains that stay inside the top.
SCAN_TOP_FEEDS     := $(BUILD)/narita_psw/logs/global_place.log

SCAN_SHIFT_SLICE_ARGS = --level slice --netlist $(SCAN_SLICE_NETLIST) --chains $(SCAN_SLICE_CHAINS) \
    --simulate $(SIMULATE_NETLIST)
SCAN_SHIFT_TOP_ARGS = --level top --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
    --slice-netlist $(SCAN_SLICE_NETLIST) --slice-chains $(SCAN_SLICE_CHAINS) --feeds $(SCAN_TOP_FEEDS) \
    --simulate $(SIMULATE_NETLIST)

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-faults

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(SCAN_SLICE_NETLIST)
	@mkdir -p $(SCAN_SHIFT_OUT)
	@$(SCAN_SHIFT) $(SCAN_SHIFT_SLICE_ARGS) --out $(SCAN_SHIFT_OUT)/psw_slice > $(SCAN_SHIFT_OUT)/psw_slice.log 2>&1; \
	    status=$$?; cat $(SCAN_SHIFT_OUT)/psw_slice.log; exit $$status

scan-shift-top: $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST)
	@mkdir -p $(SCAN_SHIFT_OUT)
	@$(SCAN_SHIFT) $(SCAN_SHIFT_TOP_ARGS) --out $(SCAN_SHIFT_OUT)/narita_psw > $(SCAN_SHIFT_OUT)/narita_psw.log 2>&1; \
	    status=$$?; cat $(SCAN_SHIFT_OUT)/narita_psw.log; exit $$status

# Bad inputs: each copy of a netlist must make a chain of the simulation fail
scan-shift-faults: $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST)
	@mkdir -p $(SCAN_SHIFT_OUT)
	@missed=0; \
	for run in slice:cut slice:tie top:cut top:tie top:bypass; do \
	    level=$${run%%:*}; fault=$${run##*:}; log=$(SCAN_SHIFT_OUT)/fault_$${level}_$$fault.log; \
	    if [ $$level = slice ]; then args="$(SCAN_SHIFT_SLICE_ARGS)"; else args="$(SCAN_SHIFT_TOP_ARGS)"; fi; \
	    $(SCAN_SHIFT) $$args --fault $$fault --out $(SCAN_SHIFT_OUT)/fault_$${level}_$$fault > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 1 ] && grep -q '^PASS simulation' $$log && grep -q '^FAIL chain' $$log; then \
	        echo "PASS fault $$level $$fault caught: $$(grep -c '^FAIL chain' $$log) chains failed, see $$log"; \
	    else \
	        echo "FAIL fault $$level $$fault not caught (exit $$status), see $$log"; missed=1; \
	    fi; \
	done; \
	if [ $$missed -eq 0 ]; then echo "CHECK PASS scan_shift_faults"; else echo "CHECK FAIL scan_shift_faults"; fi; \
	exit $$missed
