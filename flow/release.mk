# Release: the hand-off views of both levels in one folder, each read back once, with a manifest

RUN              ?=
RELEASE_DIR      ?= $(BUILD)/release
RELEASE_SLICE    ?= $(SLICE)
RELEASE_TOP      ?= $(TOP)
RELEASE_RECORD   ?= runs/release_manifest.rst
RELEASE_SIGNOFF  ?= build/signoff/psw_slice/report.json build/signoff/narita_psw/report.json
RELEASE_CHECKS   ?= $(BUILD)/scan_shift/psw_slice.log $(BUILD)/scan_shift/narita_psw.log \
                    $(BUILD)/four_state/slice-netlist.log $(BUILD)/four_state/top-netlist.log
RELEASE_READBACK := $(RELEASE_DIR)/readback
RELEASE_LOGS     := $(RELEASE_DIR)/logs

RELEASE_CORNERS := slow typ fast
RELEASE_MODES   := func bist shift
RELEASE_LEVELS  := psw_slice narita_psw
RELEASE_FROM_psw_slice  = $(RELEASE_SLICE)
RELEASE_FROM_narita_psw = $(RELEASE_TOP)

.PHONY: release release-readback release-record release-faults

# Files that the flow writes beside the ones that make names
$(foreach level,$(RELEASE_LEVELS),$(eval \
$(RELEASE_FROM_$(level))/final/$(level).slow.spef $(RELEASE_FROM_$(level))/final/$(level).fast.spef \
    $(foreach mode,$(RELEASE_MODES),$(RELEASE_FROM_$(level))/final/$(level)_$(mode).sdc): \
    $(RELEASE_FROM_$(level))/final/$(level).def ;))
$(RELEASE_SLICE)/final/psw_slice.typ.spef: $(RELEASE_SLICE)/final/psw_slice.lef ;

# Copies of the flow's views: $(1) level, $(2) name in the release, $(3) file of the flow
define release_copy
$(RELEASE_DIR)/$(1)/$(2): $(3)
	@mkdir -p $$(@D)
	cp $$< $$@
RELEASE_VIEWS += $(RELEASE_DIR)/$(1)/$(2)
endef

$(foreach level,$(RELEASE_LEVELS),\
    $(eval $(call release_copy,$(level),$(level).gds,$(RELEASE_FROM_$(level))/final/$(level).gds)) \
    $(eval $(call release_copy,$(level),$(level).def,$(RELEASE_FROM_$(level))/final/$(level).def)) \
    $(eval $(call release_copy,$(level),$(level).v,$(RELEASE_FROM_$(level))/final/$(level).v)) \
    $(eval $(call release_copy,$(level),$(level)_synth.v,$(RELEASE_FROM_$(level))/1_synth.v)) \
    $(foreach corner,slow fast,\
        $(eval $(call release_copy,$(level),$(level)_$(corner).spef,$(RELEASE_FROM_$(level))/final/$(level).$(corner).spef))) \
    $(foreach mode,$(RELEASE_MODES),\
        $(eval $(call release_copy,$(level),$(level)_$(mode).sdc,$(RELEASE_FROM_$(level))/final/$(level)_$(mode).sdc))))

$(eval $(call release_copy,psw_slice,psw_slice.lef,$(RELEASE_SLICE)/final/psw_slice.lef))
$(eval $(call release_copy,psw_slice,psw_slice_typ.spef,$(RELEASE_SLICE)/final/psw_slice.typ.spef))
$(foreach corner,$(RELEASE_CORNERS),\
    $(eval $(call release_copy,psw_slice,psw_slice_$(corner).lib,$(RELEASE_SLICE)/final/psw_slice_$(corner).lib)))

# Views that the flow does not write: the power-connected netlists and the top's typical parasitics
release_views = LEVEL=$(1) STAGE_DIR=$(RELEASE_FROM_$(1)) RELEASE_OUT=$(RELEASE_DIR)/$(1) RELEASE_SPEF_CORNERS="$(2)" \
    $(LAYOUT) scripts/release_views.tcl > $(RELEASE_LOGS)/views_$(1).log 2>&1 \
    || { tail -5 $(RELEASE_LOGS)/views_$(1).log; echo "release views of $(1) failed, see $(RELEASE_LOGS)/views_$(1).log"; exit 1; }

$(RELEASE_DIR)/psw_slice/psw_slice.pg.v: $(RELEASE_SLICE)/final/psw_slice.odb scripts/release_views.tcl $(BACKEND_COMMON)
	@mkdir -p $(@D) $(RELEASE_LOGS)
	$(call release_views,psw_slice,)

$(RELEASE_DIR)/narita_psw/narita_psw.pg.v $(RELEASE_DIR)/narita_psw/narita_psw_typ.spef &: $(RELEASE_TOP)/final/narita_psw.odb \
        $(RELEASE_TOP)/final/narita_psw.spef scripts/release_views.tcl $(BACKEND_COMMON)
	@mkdir -p $(@D) $(RELEASE_LOGS)
	$(call release_views,narita_psw,typ)

RELEASE_VIEWS += $(RELEASE_DIR)/psw_slice/psw_slice.pg.v $(RELEASE_DIR)/narita_psw/narita_psw.pg.v \
    $(RELEASE_DIR)/narita_psw/narita_psw_typ.spef

# Read-back in a timing session, one level, mode and corner a session: the DEF with the abstract,
# the Liberty and the parasitics of the corner and the constraints of the mode
release_cell_corner_slow  := slow_1p08V_125C
release_cell_corner_typ   := typ_1p20V_25C
release_cell_corner_fast  := fast_1p32V_m40C
release_macro_corner_slow := slow_1p08V_125C
release_macro_corner_typ  := typ_1p20V_25C
release_macro_corner_fast := fast_1p32V_m55C

release_lefs_psw_slice  = $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(foreach macro,$(SLICE_MACROS),$(KIT_LEF)/$(macro).lef)
release_lefs_narita_psw = $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(foreach macro,$(TOP_MACROS),$(KIT_LEF)/$(macro).lef) \
    $(RELEASE_DIR)/psw_slice/psw_slice.lef
release_macros_psw_slice  = $(SLICE_MACROS)
release_macros_narita_psw = $(TOP_MACROS)
release_blocks_narita_psw = $(RELEASE_DIR)/psw_slice/psw_slice_$(1).lib

# $(1) level, $(2) corner
release_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(release_cell_corner_$(2)).lib \
    $(foreach macro,$(release_macros_$(1)),$(PLATFORM_DIR)/lib/$(macro)_$(release_macro_corner_$(2)).lib) \
    $(call release_blocks_$(1),$(2))

# $(1) level, $(2) mode, $(3) corner, $(4) parasitics, $(5) summary
release_timing = RELEASE_MODE=$(2) RELEASE_CORNER=$(3) RELEASE_DEF=$(RELEASE_DIR)/$(1)/$(1).def \
    RELEASE_SDC=$(RELEASE_DIR)/$(1)/$(1)_$(2).sdc RELEASE_SPEF=$(4) RELEASE_SUMMARY=$(5) \
    RELEASE_LEFS="$(release_lefs_$(1))" RELEASE_LIBS="$(call release_libs,$(1),$(3))" \
    $(LAYOUT) scripts/release_timing.tcl > $(basename $(5)).log 2>&1

define release_timing_session
$(RELEASE_READBACK)/timing_$(1)_$(2)_$(3).tsv: $(RELEASE_DIR)/$(1)/$(1).def $(RELEASE_DIR)/$(1)/$(1)_$(2).sdc \
        $(RELEASE_DIR)/$(1)/$(1)_$(3).spef $(release_lefs_$(1)) $(call release_libs,$(1),$(3)) scripts/release_timing.tcl
	@mkdir -p $$(@D)
	@$(call release_timing,$(1),$(2),$(3),$(RELEASE_DIR)/$(1)/$(1)_$(3).spef,$(RELEASE_READBACK)/timing_$(1)_$(2)_$(3).tsv) \
	    || { tail -3 $(RELEASE_READBACK)/timing_$(1)_$(2)_$(3).log; \
	         echo "read-back of $(1) in $(2) at $(3) failed, see $(RELEASE_READBACK)/timing_$(1)_$(2)_$(3).log"; exit 1; }
	@grep '^PASS release_timing' $(RELEASE_READBACK)/timing_$(1)_$(2)_$(3).log | sed 's/^/$(1) /'
RELEASE_SESSIONS += $(RELEASE_READBACK)/timing_$(1)_$(2)_$(3).tsv
endef
$(foreach level,$(RELEASE_LEVELS),$(foreach mode,$(RELEASE_MODES),$(foreach corner,$(RELEASE_CORNERS),\
    $(eval $(call release_timing_session,$(level),$(mode),$(corner))))))

RELEASE_TIMING_READ = $(sort $(foreach level,$(RELEASE_LEVELS),$(RELEASE_DIR)/$(level)/$(level).def \
    $(foreach mode,$(RELEASE_MODES),$(RELEASE_DIR)/$(level)/$(level)_$(mode).sdc) \
    $(foreach corner,$(RELEASE_CORNERS),$(RELEASE_DIR)/$(level)/$(level)_$(corner).spef \
        $(filter $(RELEASE_DIR)/%,$(release_lefs_$(level)) $(call release_libs,$(level),$(corner))))))

# The files that the sessions read, by SHA-256, and their slack
$(RELEASE_READBACK)/timing.read: $(RELEASE_SESSIONS)
	@{ echo "# reader: timing session in each mode and corner"; \
	   echo "# run: $(RELEASE_READBACK)/timing_*.log"; \
	   sha256sum $(RELEASE_TIMING_READ); } > $@
	@{ printf "%-11s %-6s %-5s %9s %9s\n" level mode corner setup hold; \
	   for level in $(RELEASE_LEVELS); do for mode in $(RELEASE_MODES); do for corner in $(RELEASE_CORNERS); do \
	       summary=$(RELEASE_READBACK)/timing_$${level}_$${mode}_$${corner}.tsv; \
	       printf "%-11s %-6s %-5s %9s %9s\n" $$level $$mode $$corner \
	           $$(awk '$$1 == "setup_slack" { print $$2 }' $$summary) $$(awk '$$1 == "hold_slack" { print $$2 }' $$summary); \
	   done; done; done; } > $(RELEASE_READBACK)/timing.txt
	@cat $(RELEASE_READBACK)/timing.txt

# Read-back of the power-connected netlists in the simulator: the top with its four slices, on
# shells of the kit's cells and macros that check every supply pin
RELEASE_SHELL_LEFS := $(KIT_LEF)/sg13g2_stdcell.lef $(foreach macro,$(TOP_MACROS) $(SLICE_MACROS),$(KIT_LEF)/$(macro).lef)
RELEASE_POWER_NETLISTS := $(RELEASE_DIR)/psw_slice/psw_slice.pg.v $(RELEASE_DIR)/narita_psw/narita_psw.pg.v

# $(1) netlists, $(2) output folder
release_supply_bench = scripts/supply_shells $(foreach lef,$(RELEASE_SHELL_LEFS),--lef $(lef)) --top narita_psw \
        --shells $(2)/shells.v --bench $(2)/bench.v > $(2)/shells.log 2>&1 \
    && { SIM_THREADS=$(THREADS) $(SIMULATE_NETLIST) $(2)/simulation.log supply_bench $(2)/shells.v $(1) $(2)/bench.v; \
         status=$$?; grep -i error $(2)/simulation.log | head -5; \
         [ $$status -eq 0 ] && grep -q '^SUPPLY BENCH DONE' $(2)/simulation.log && ! grep -qi error $(2)/simulation.log; }

$(RELEASE_READBACK)/power.read: $(RELEASE_POWER_NETLISTS) scripts/supply_shells
	@mkdir -p $(RELEASE_READBACK)/power
	@$(call release_supply_bench,$(RELEASE_POWER_NETLISTS),$(RELEASE_READBACK)/power) \
	    || { echo "read-back of the power netlists failed, see $(RELEASE_READBACK)/power/simulation.log"; exit 1; }
	@echo "PASS release_power: both power netlists elaborated, every supply pin on its supply"
	@{ echo "# reader: simulator elaboration, every supply pin checked"; \
	   echo "# run: $(RELEASE_READBACK)/power/simulation.log"; \
	   sha256sum $(RELEASE_POWER_NETLISTS); } > $@

# Read-back of the final netlists in the simulator, by the project's four-state check after reset
RELEASE_FOUR_STATE := $(RELEASE_READBACK)/four_state

$(RELEASE_FOUR_STATE)/done: $(RELEASE_DIR)/psw_slice/psw_slice.v $(RELEASE_DIR)/narita_psw/narita_psw.v
	@rm -f $@
	@mkdir -p $(@D)
	@SIM_THREADS=$(THREADS) $(MAKE) --no-print-directory four-state-slice-netlist four-state-top-netlist \
	    FOUR_STATE_SLICE_NETLIST=$(RELEASE_DIR)/psw_slice/psw_slice.v FOUR_STATE_TOP_NETLIST=$(RELEASE_DIR)/narita_psw/narita_psw.v \
	    FOUR_STATE_OUT=$(@D) > $(@D)/make.log 2>&1 \
	    || { grep '^FAIL\|^CHECK' $(@D)/make.log; echo "read-back of the final netlists failed, see $(@D)/make.log"; exit 1; }
	@grep '^CHECK' $(@D)/make.log
	@touch $@

release-readback: $(RELEASE_READBACK)/timing.read $(RELEASE_READBACK)/power.read $(RELEASE_FOUR_STATE)/done

# The manifest, written anew on every call since it names the commit
release: $(RELEASE_VIEWS) release-readback
	scripts/release_manifest --release $(RELEASE_DIR) --run "$(RUN)" \
	    $(foreach report,$(RELEASE_SIGNOFF),--signoff $(report)) \
	    $(foreach log,$(RELEASE_CHECKS) $(RELEASE_FOUR_STATE)/slice-netlist.log $(RELEASE_FOUR_STATE)/top-netlist.log,--check-log $(log)) \
	    --readback $(RELEASE_READBACK)/timing.read --readback $(RELEASE_READBACK)/power.read \
	    --csv $(RELEASE_DIR)/manifest.csv --rst $(RELEASE_DIR)/manifest.rst

# The manifest is committed with the release
release-record: release
	cp $(RELEASE_DIR)/manifest.rst $(RELEASE_RECORD)

# Bad inputs, each of which must fail: the top's slow parasitics with one net in a hundred left
# out, the slice's power netlist with one cell's ground pin on the supply, and a release whose
# slice abstract has one line more than the one that the runs read
RELEASE_BAD := $(RELEASE_DIR).bad

release-faults: $(RELEASE_VIEWS) release-readback
	@rm -rf $(RELEASE_BAD)
	@mkdir -p $(RELEASE_BAD)/power $(RELEASE_BAD)/views/psw_slice
	@awk '/^\*D_NET/ { net++; drop = (net % 100 == 0) } !drop { print }' \
	    $(RELEASE_DIR)/narita_psw/narita_psw_slow.spef > $(RELEASE_BAD)/narita_psw_slow.spef
	@if $(call release_timing,narita_psw,func,slow,$(RELEASE_BAD)/narita_psw_slow.spef,$(RELEASE_BAD)/timing.tsv); then \
	    echo "release-faults: the timing read-back passed on parasitics with nets left out"; exit 1; fi
	@grep '^FAIL release_timing' $(RELEASE_BAD)/timing.log
	@awk '!done && /\.VSS\(VSS\)/ { sub(/\.VSS\(VSS\)/, ".VSS(VDD)"); done = 1 } { print }' \
	    $(RELEASE_DIR)/psw_slice/psw_slice.pg.v > $(RELEASE_BAD)/psw_slice.pg.v
	@if $(call release_supply_bench,$(RELEASE_BAD)/psw_slice.pg.v $(RELEASE_DIR)/narita_psw/narita_psw.pg.v,$(RELEASE_BAD)/power); then \
	    echo "release-faults: the power read-back passed with a ground pin on the supply"; exit 1; fi
	@{ cat $(RELEASE_DIR)/psw_slice/psw_slice.lef; echo "# changed"; } > $(RELEASE_BAD)/views/psw_slice/psw_slice.lef
	@if scripts/release_manifest --release $(RELEASE_BAD)/views --run "$(RUN)" $(foreach report,$(RELEASE_SIGNOFF),--signoff $(report)) \
	        --csv $(RELEASE_BAD)/manifest.csv --rst $(RELEASE_BAD)/manifest.rst > $(RELEASE_BAD)/manifest.log 2>&1; then \
	    echo "release-faults: the manifest found a reader for a changed abstract"; exit 1; fi
	@grep '^FAIL release_manifest: no run read psw_slice/psw_slice.lef' $(RELEASE_BAD)/manifest.log
	@echo "release-faults: every bad input failed, as it should"

# Slice port budget document: the budgets of the slice constraints against the top's shares on the
# placed top (the flow's own report) and on the routed top, both levels flat
BUDGET_TOP   ?= $(TOP)
BUDGET_SLICE ?= $(SLICE)
BUDGET_DIR   ?= $(BUILD)/slice_budgets
BUDGET_FLAT  ?= $(BUILD)/flat/check
BUDGET_DOC   ?= doc/slice_budgets.rst

.PHONY: slice-budget-doc

$(BUDGET_DIR)/routed_shares.txt: $(BUDGET_TOP)/final/narita_psw.v $(BUDGET_SLICE)/final/psw_slice.v \
        $(BUDGET_TOP)/final/narita_psw.slow.spef $(BUDGET_SLICE)/final/psw_slice.slow.spef \
        constraints/narita_psw.sdc constraints/narita_psw_func.sdc scripts/slice_shares.tcl
	@mkdir -p $(@D)
	SHARES_SDC=$(abspath constraints/narita_psw_func.sdc) SHARES_TOP_NETLIST=$(BUDGET_TOP)/final/narita_psw.v \
	SHARES_SLICE_NETLIST=$(BUDGET_SLICE)/final/psw_slice.v SHARES_TOP_SPEF=$(BUDGET_TOP)/final/narita_psw.slow.spef \
	SHARES_SLICE_SPEF=$(BUDGET_SLICE)/final/psw_slice.slow.spef SHARES_REPORT=$@ \
	$(LAYOUT) scripts/slice_shares.tcl > $(@D)/routed_shares.log 2>&1 \
	    || { tail -5 $(@D)/routed_shares.log; echo "routed slice shares failed, see $(@D)/routed_shares.log"; exit 1; }

slice-budget-doc: $(BUDGET_DIR)/routed_shares.txt $(BUDGET_TOP)/reports/slice_budgets.txt constraints/psw_slice.sdc
	scripts/slice_budget_doc --constraints constraints/psw_slice.sdc --run "$(RUN)" \
	    --placed $(BUDGET_TOP)/reports/slice_budgets.txt --routed $(BUDGET_DIR)/routed_shares.txt \
	    $(if $(wildcard $(BUDGET_FLAT)/flat_timing.txt),--flat $(BUDGET_FLAT)/flat_timing.txt \
	        --flat-netlist $(BUDGET_FLAT)/inputs/narita_psw.v --netlist $(BUDGET_TOP)/final/narita_psw.v) \
	    --output $(BUDGET_DOC)

# Worst paths of both levels' whole sign-off runs, condensed from their timing reports
WORST_PATHS_DOC ?= runs/worst_paths.rst

.PHONY: worst-paths

worst-paths:
	@test -n "$(RUN)" || { echo "worst-paths: give RUN=name of the layout run"; exit 1; }
	@{ echo "Worst paths of run $(RUN)"; echo "Worst paths of run $(RUN)" | sed 's/./=/g'; echo; \
	   echo "Generated by \`\`scripts/worst_paths\`\` (\`\`make worst-paths RUN=$(RUN)\`\`) from the timing reports of"; \
	   echo "both levels' whole sign-off runs in \`\`build/signoff/\`\`; do not edit. For each level and path group,"; \
	   echo "the path of least setup slack in mode func at the slow corner and of least hold slack at the"; \
	   echo "fast corner, as the sign-off command reports it. Clock network rows are left out."; echo; \
	   scripts/worst_paths --run build/signoff/psw_slice --level psw_slice && \
	   scripts/worst_paths --run build/signoff/narita_psw --level narita_psw; } > $(WORST_PATHS_DOC).tmp \
	    || { rm -f $(WORST_PATHS_DOC).tmp; exit 1; }
	@mv $(WORST_PATHS_DOC).tmp $(WORST_PATHS_DOC)
	@echo "worst-paths: wrote $(WORST_PATHS_DOC)"
