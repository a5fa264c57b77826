# Scan chain listings for the test team, from the routed netlists of both levels

BUILD               ?= build
CHAIN_LISTING       := scripts/chain_listing
CHAIN_SLICE_NETLIST ?= $(BUILD)/psw_slice/final/psw_slice.v
CHAIN_TOP_NETLIST   ?= $(BUILD)/narita_psw/final/narita_psw.v
CHAIN_LISTING_OUT   ?= doc/scan_chains
CHAIN_LISTING_RUN   ?=
CHAIN_FAULT_OUT     ?= $(BUILD)/chain_listing_fault

.PHONY: chain-listing chain-listing-fault

chain-listing: $(CHAIN_SLICE_NETLIST) $(CHAIN_TOP_NETLIST)
	$(CHAIN_LISTING) --slice $(CHAIN_SLICE_NETLIST) --top $(CHAIN_TOP_NETLIST) \
	    --out $(CHAIN_LISTING_OUT) $(if $(CHAIN_LISTING_RUN),--run $(CHAIN_LISTING_RUN))

# Bad input: a slice netlist whose chain 1 no longer reaches its scan input must give no listing
chain-listing-fault: $(CHAIN_SLICE_NETLIST) $(CHAIN_TOP_NETLIST)
	@mkdir -p $(CHAIN_FAULT_OUT)
	@sed 's/(scan_in\[1\])/(1'"'"'b0)/' $(CHAIN_SLICE_NETLIST) > $(CHAIN_FAULT_OUT)/psw_slice.v
	@if $(CHAIN_LISTING) --slice $(CHAIN_FAULT_OUT)/psw_slice.v --top $(CHAIN_TOP_NETLIST) \
	        --out $(CHAIN_FAULT_OUT)/listing > $(CHAIN_FAULT_OUT)/chain_listing.log 2>&1; then \
	    echo "chain-listing-fault: a cut chain was listed, see $(CHAIN_FAULT_OUT)/chain_listing.log"; exit 1; \
	else \
	    echo "chain-listing-fault: refused the cut chain: $$(tail -1 $(CHAIN_FAULT_OUT)/chain_listing.log)"; \
	fi
