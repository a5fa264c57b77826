# Faults in the slice monitors' own view of u_slice0, one bench run each in the four-state simulator

# fault:run:check. The run must fail, and its first monitor message must be that check's on u_slice0.
MONITOR_FAULTS ?= \
    blk_ready_lost_reset:resets:reset_value \
    bist_fail_in_reset:resets:reset_value \
    mv_data_in_reset:resets:reset_hold \
    cand_ready_early:resets:release_ready \
    blk_data_change:edges:blk_hold \
    blk_last_early:edges:blk_last \
    cand_ready_drop:edges:cand_hold \
    cand_spare_bits:edges:cand_data \
    wreq_ready_drop:edges:wreq_hold \
    wdone_missed:edges:wreq_single \
    wreq_origin:edges:wreq_window \
    wdone_early:edges:wfill_request \
    wfill_sel_three:edges:wfill_select \
    wfill_addr_flip:edges:wfill_address \
    blk_valid_in_fill:edges:wfill_overlap \
    wdone_twice:edges:wdone_request \
    mv_valid_drop:backpressure:mv_hold \
    mv_index:edges:mv_order \
    mv_vector:edges:mv_vector \
    bist_start_long:bist:bist_start \
    bist_start_in_traffic:edges:bist_traffic \
    bist_done_drop:bist:bist_done \
    bist_fail_change:bist:bist_fail

MONITOR_FAULT_DIR := $(BUILD)/monitor/faults
monitor_fault_field = $(word $(2),$(subst :, ,$(filter $(1):%,$(MONITOR_FAULTS))))

.PHONY: monitor-faults
monitor-faults: $(foreach entry,$(MONITOR_FAULTS),$(MONITOR_FAULT_DIR)/$(firstword $(subst :, ,$(entry))).result)
	@cat $^
	@if grep -qv '^caught' $^; then echo "monitor-faults: not caught:" $$(grep -hv '^caught' $^ | awk '{print $$2}'); exit 1; fi
	@echo "monitor-faults: every fault was caught"

# A copy of the slice's design description, whose bench runs on the slice harness, with the
# fault's run alone
$(MONITOR_FAULT_DIR)/%.result: FORCE
	@rm -rf $(MONITOR_FAULT_DIR)/$* && mkdir -p $(MONITOR_FAULT_DIR)/$*
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["plusargs"] = [sys.argv[2]]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	    designs/psw_slice.json "+test=$(call monitor_fault_field,$*,2) +slice_monitor_fault=$*" $(MONITOR_FAULT_DIR)/$*/design.json
	@status=0; $(SIMULATE_BENCH) $(MONITOR_FAULT_DIR)/$*/design.json $(MONITOR_FAULT_DIR)/$* > $(MONITOR_FAULT_DIR)/$*/summary.txt 2>&1 || status=$$?; \
	check=$(call monitor_fault_field,$*,3); \
	first=$$(cat $(MONITOR_FAULT_DIR)/$*/*.log | grep -o 'slice monitor [a-z_]* ([^)]*)' | head -n 1); \
	case "$$first" in \
	    "slice monitor $$check ("*".u_slice0)") verdict=caught; seen="$$first" ;; \
	    "") verdict=missed; seen="no monitor message" ;; \
	    *) verdict=missed; seen="first message: $$first" ;; \
	esac; \
	if [ $$status -eq 0 ]; then verdict=missed; seen="the run passed"; fi; \
	printf '%-7s %-22s %-13s %-14s %s\n' $$verdict $* $(call monitor_fault_field,$*,2) $$check "$$seen" > $@
