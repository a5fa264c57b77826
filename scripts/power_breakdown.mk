# Workload power of both levels by unit and by measure, from the last whole sign-off runs

POWER_BREAKDOWN_DIR ?= $(BUILD)/power_breakdown
POWER_RUN_DIR       ?= $(BUILD)/signoff
POWER_STD_LIB       ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: power-breakdown

power-breakdown: scripts/power_breakdown scripts/power_measures.tsv
	@mkdir -p $(POWER_BREAKDOWN_DIR)
	for level in psw_slice narita_psw; do \
	    run=$(POWER_RUN_DIR)/$$level; \
	    scripts/power_breakdown --level $$level --instances $$run/power/instances.tsv \
	        --activity $$run/activity/activity.tcl --netlist $(BUILD)/$$level/final/$$level.v \
	        --report $$run/report.json --lib $(POWER_STD_LIB) \
	        $$(for lib in $$run/power/macro*.lib; do echo --lib $$lib; done) \
	        --measures scripts/power_measures.tsv --out $(POWER_BREAKDOWN_DIR)/$$level.txt || exit 1; \
	done
