# Targets of the routed layout that the sign-off command does not measure

TARGETS_DIR   ?= $(BUILD)/targets
TARGETS_SLICE ?= $(BUILD)/psw_slice
TARGETS_TOP   ?= $(BUILD)/narita_psw
TARGETS_CHECK := checks/targets/check_targets
TARGETS_CLOCK_SCRIPT  := checks/targets/clock_tree.tcl
TARGETS_WRAPPERS := $(sort $(wildcard rtl/common/psw_sram_*.sv))
TARGETS_SUPPLY   ?= signoff/narita_psw.toml
SUPPLY_FEEDS     := signoff/narita_psw.supply.toml

TARGETS_SLICE_ROUTED := $(TARGETS_SLICE)/final/psw_slice
TARGETS_TOP_ROUTED   := $(TARGETS_TOP)/final/narita_psw

# Library corners of the cells and the macros
targets_cell_corner_slow  := slow_1p08V_125C
targets_cell_corner_fast  := fast_1p32V_m40C
targets_macro_corner_slow := slow_1p08V_125C
targets_macro_corner_fast := fast_1p32V_m55C

# Clock arrivals, one level and corner a session. Each corner is timed on the parasitics that the
# flow scaled for it, where the flow wrote them, or else on the extracted ones.
targets_spef = $(firstword $(wildcard $(1).$(2).spef) $(1).spef)

$(TARGETS_DIR)/clock_psw_slice_%.txt: $(TARGETS_SLICE_ROUTED).odb $(TARGETS_SLICE_ROUTED).spef $(TARGETS_SLICE_ROUTED)_func.sdc $(TARGETS_CLOCK_SCRIPT)
	@mkdir -p $(@D)/logs
	CORNER=$* LAYOUT_DB=$(TARGETS_SLICE_ROUTED).odb SDC_FILE=$(TARGETS_SLICE_ROUTED)_func.sdc SPEF_FILE=$(call targets_spef,$(TARGETS_SLICE_ROUTED),$*) REPORT=$@ \
	LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	LIBERTY_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(targets_cell_corner_$*).lib $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/$(macro)_$(targets_macro_corner_$*).lib)" \
	$(LAYOUT) $(TARGETS_CLOCK_SCRIPT) > $(@D)/logs/clock_psw_slice_$*.log 2>&1 \
	    || { tail -5 $(@D)/logs/clock_psw_slice_$*.log; echo "clock arrivals of psw_slice failed, see $(@D)/logs/clock_psw_slice_$*.log"; exit 1; }

$(TARGETS_DIR)/clock_narita_psw_%.txt: $(TARGETS_TOP_ROUTED).odb $(TARGETS_TOP_ROUTED).spef $(TARGETS_TOP_ROUTED)_func.sdc $(TARGETS_SLICE_ROUTED).lef $(TARGETS_SLICE_ROUTED)_%.lib $(TARGETS_CLOCK_SCRIPT)
	@mkdir -p $(@D)/logs
	CORNER=$* LAYOUT_DB=$(TARGETS_TOP_ROUTED).odb SDC_FILE=$(TARGETS_TOP_ROUTED)_func.sdc SPEF_FILE=$(call targets_spef,$(TARGETS_TOP_ROUTED),$*) REPORT=$@ \
	LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(TARGETS_SLICE_ROUTED).lef" \
	LIBERTY_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(targets_cell_corner_$*).lib $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lib/$(macro)_$(targets_macro_corner_$*).lib) $(TARGETS_SLICE_ROUTED)_$*.lib" \
	$(LAYOUT) $(TARGETS_CLOCK_SCRIPT) > $(@D)/logs/clock_narita_psw_$*.log 2>&1 \
	    || { tail -5 $(@D)/logs/clock_narita_psw_$*.log; echo "clock arrivals of narita_psw failed, see $(@D)/logs/clock_narita_psw_$*.log"; exit 1; }

TARGETS_CLOCK_REPORTS := $(foreach level,psw_slice narita_psw,$(foreach corner,slow fast,$(TARGETS_DIR)/clock_$(level)_$(corner).txt))

# $(1) routed slice DEF, $(2) routed top DEF, $(3) slice netlist, $(4) top netlist, $(5) top sign-off
# configuration with its feed points
targets_command = $(TARGETS_CHECK) \
    --slice-def $(1) --top-def $(2) --slice-netlist $(3) --top-netlist $(4) --supply-config $(5) \
    --cell-library $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(targets_cell_corner_slow).lib \
    --wrappers $(TARGETS_WRAPPERS) \
    --slice-placed-def $(TARGETS_SLICE)/6_detail_place.def --top-placed-def $(TARGETS_TOP)/6_detail_place.def \
    --slice-lef $(TARGETS_SLICE_ROUTED).lef \
    --slice-clock $(TARGETS_DIR)/clock_psw_slice_slow.txt $(TARGETS_DIR)/clock_psw_slice_fast.txt \
    --top-clock $(TARGETS_DIR)/clock_narita_psw_slow.txt $(TARGETS_DIR)/clock_narita_psw_fast.txt \
    --slice-view $(TARGETS_SLICE_ROUTED)_slow.lib $(TARGETS_SLICE_ROUTED)_fast.lib \
    --slice-arrivals $(TARGETS_SLICE)/reports/11_final.arrivals.txt \
    --top-arrivals $(TARGETS_TOP)/reports/11_final.arrivals.txt \
    --slice-corridors $(TARGETS_SLICE)/reports/6_detail_place.corridors.txt

.PHONY: targets targets-fault

targets: $(TARGETS_CLOCK_REPORTS) $(TARGETS_SLICE_ROUTED).def $(TARGETS_TOP_ROUTED).def $(TARGETS_SLICE_ROUTED).v $(TARGETS_TOP_ROUTED).v
	$(call targets_command,$(TARGETS_SLICE_ROUTED).def,$(TARGETS_TOP_ROUTED).def,$(TARGETS_SLICE_ROUTED).v,$(TARGETS_TOP_ROUTED).v,$(TARGETS_SUPPLY))

# The check on faulty copies: the top DEF with slice 2 moved 5 um east, the slice netlist with chain 1
# cut at its scan input and an AND gate between the first A_DOUT bit and its register, and the top's
# feed points with the first moved 40 um east. It passes only when the check fails and names every
# fault.
TARGETS_FAULT := $(TARGETS_DIR)/fault

targets-fault: $(TARGETS_CLOCK_REPORTS) $(TARGETS_SLICE_ROUTED).def $(TARGETS_TOP_ROUTED).def $(TARGETS_SLICE_ROUTED).v $(TARGETS_TOP_ROUTED).v
	@mkdir -p $(TARGETS_FAULT)
	awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } \
	     /^ *- u_slice2 psw_slice / { match($$0, /\( -?[0-9]+ /); \
	         x = substr($$0, RSTART + 2, RLENGTH - 3) + 5 * unit; \
	         $$0 = substr($$0, 1, RSTART + 1) x substr($$0, RSTART + RLENGTH - 1) } { print }' \
	    $(TARGETS_TOP_ROUTED).def > $(TARGETS_FAULT)/narita_psw.def
	sed 's/(scan_in\[1\])/(1'"'"'b0)/' $(TARGETS_SLICE_ROUTED).v \
	| awk '!done && match($$0, /\.A_DOUT\(\{[^,]+,/) { \
	           bit = substr($$0, RSTART + 9, RLENGTH - 10); \
	           $$0 = substr($$0, 1, RSTART + 8) "fault_dout," substr($$0, RSTART + RLENGTH); done = 1 } \
	       /^endmodule/ { print " wire fault_dout;"; print " sg13g2_and2_1 fault_and (.A(fault_dout), .B(scan_en), .X(" bit "));" } \
	       { print }' > $(TARGETS_FAULT)/psw_slice.v
	awk '!moved && match($$0, /^  \["TopMetal2", [0-9.]+,/) { \
	         x = substr($$0, RSTART + 15, RLENGTH - 16) + 40; \
	         $$0 = sprintf("  [\"TopMetal2\", %.2f,%s", x, substr($$0, RSTART + RLENGTH)); moved = 1 } { print }' \
	    $(SUPPLY_FEEDS) > $(TARGETS_FAULT)/narita_psw.supply.toml
	sed 's#"$(SUPPLY_FEEDS)"#"$(TARGETS_FAULT)/narita_psw.supply.toml"#' $(TARGETS_SUPPLY) > $(TARGETS_FAULT)/narita_psw.toml
	@! $(call targets_command,$(TARGETS_SLICE_ROUTED).def,$(TARGETS_FAULT)/narita_psw.def,$(TARGETS_FAULT)/psw_slice.v,$(TARGETS_TOP_ROUTED).v,$(TARGETS_FAULT)/narita_psw.toml) \
	    > $(TARGETS_FAULT)/check.txt 2>&1 || { cat $(TARGETS_FAULT)/check.txt; echo "targets-fault: the check passed on faulty inputs"; exit 1; }
	@grep '^FAIL' $(TARGETS_FAULT)/check.txt
	@for expected in 'channel_1 ' 'chains_slice_netlist ' 'macro_read_data psw_slice ' 'supply_feeds VDD: '; do \
	    grep -q "^FAIL $$expected" $(TARGETS_FAULT)/check.txt \
	        || { echo "targets-fault: $$expected did not fail, see $(TARGETS_FAULT)/check.txt"; exit 1; }; \
	done
	@echo "targets-fault: the check failed on every fault, as it should"

# The top's feed points, 1 um inside each end of its TopMetal2 straps, from the routed top DEF
.PHONY: supply-feeds
supply-feeds: $(TARGETS_TOP_ROUTED).def
	scripts/supply_feeds $< $(SUPPLY_FEEDS)
