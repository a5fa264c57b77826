# Narita-PSW build: synthesis and layout of the slice and the top

include tools/tools.mk

BUILD        ?= build
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export PLATFORM_DIR THREADS

# Design sources
PACKAGE    := rtl/common/psw_pkg.sv
COMMON_RTL := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/common/*.sv)))
SLICE_RTL  ?= $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL    ?= $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/slice/psw_slice.sv

SLICE_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TOP_MACROS   := RM_IHPSG13_1P_512x64_c2_bm_bist

# Cells kept out of synthesis: clock gates and probes, the scan flops that replace plain ones
# after the floorplan, and delay cells, which only hold repair may use
DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* \
            sg13g2_dlygate* sg13g2_antennanp sg13g2_decap* sg13g2_fill*

SLICE := $(BUILD)/psw_slice
TOP   := $(BUILD)/narita_psw

FLOW_COMMON := flow/common.tcl flow/config_outline.tcl scripts/hash_inputs
# Every stage of a level sources that level's settings
SLICE_FLOW  := $(FLOW_COMMON) flow/config_psw_slice.tcl
TOP_FLOW    := $(FLOW_COMMON) flow/config_narita_psw.tcl
SLICE_SDC   := constraints/psw_slice.sdc $(foreach mode,func bist shift,constraints/psw_slice_$(mode).sdc)
TOP_SDC     := constraints/narita_psw.sdc $(foreach mode,func bist shift,constraints/narita_psw_$(mode).sdc)

.PHONY: all slice top synth ci-flow flow-checks equivalence early ci-floorplan floorplan-check pictures clean FORCE
.DELETE_ON_ERROR:

all: slice top
slice: $(SLICE)/6_detail_place.odb $(SLICE)/views/psw_slice.lef
top: $(TOP)/6_detail_place.odb $(TOP)/reports/slice_budgets.txt
synth: $(SLICE)/1_synth.v $(TOP)/1_synth.v

# A stage is redone when the content of its inputs changes.
# $(1) stage folder, $(2) stage, $(3) inputs
define input_hash
$(1)/$(2).hash: $(3) FORCE
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@scripts/hash_inputs $$@ $(3)
endef

# $(1) level, $(2) stage script
layout_stage = LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1) $(LAYOUT) flow/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
    || { tail -5 $(BUILD)/$(1)/logs/$(2).log; echo "$(2) of $(1) failed, see $(BUILD)/$(1)/logs/$(2).log"; exit 1; }

# Synthesis
$(eval $(call input_hash,$(SLICE),synth,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl scripts/hash_inputs))
$(SLICE)/1_synth.v: $(SLICE)/synth.hash
	DESIGN=psw_slice OUT_DIR=$(@D) MACROS="$(SLICE_MACROS)" RTL_FILES="$(SLICE_RTL)" BLACKBOXES= \
	SDC_FILE=constraints/psw_slice_func.sdc DONT_USE="$(DONT_USE)" \
	$(SYNTHESIZE) > $(@D)/logs/synth.log 2>&1 \
	    || { tail -5 $(@D)/logs/synth.log; echo "synthesis failed, see $(@D)/logs/synth.log"; exit 1; }

$(eval $(call input_hash,$(TOP),synth,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl scripts/hash_inputs))
$(TOP)/1_synth.v: $(TOP)/synth.hash
	DESIGN=narita_psw OUT_DIR=$(@D) MACROS="$(TOP_MACROS)" RTL_FILES="$(TOP_RTL)" BLACKBOXES=psw_slice \
	SDC_FILE=constraints/narita_psw_func.sdc DONT_USE="$(DONT_USE)" \
	$(SYNTHESIZE) > $(@D)/logs/synth.log 2>&1 \
	    || { tail -5 $(@D)/logs/synth.log; echo "synthesis failed, see $(@D)/logs/synth.log"; exit 1; }

# Layout stages of the slice
$(eval $(call input_hash,$(SLICE),floorplan,$(SLICE)/1_synth.v flow/floorplan_psw_slice.tcl $(SLICE_FLOW) $(SLICE_SDC)))
$(SLICE)/2_floorplan.odb: $(SLICE)/floorplan.hash
	$(call layout_stage,psw_slice,floorplan_psw_slice)

$(eval $(call input_hash,$(SLICE),scan,$(SLICE)/2_floorplan.odb flow/scan_swap.tcl $(SLICE_FLOW)))
$(SLICE)/3_scan.odb: $(SLICE)/scan.hash
	$(call layout_stage,psw_slice,scan_swap)

$(eval $(call input_hash,$(SLICE),pdn,$(SLICE)/3_scan.odb flow/pdn_psw_slice.tcl $(SLICE_FLOW)))
$(SLICE)/4_pdn.odb: $(SLICE)/pdn.hash
	$(call layout_stage,psw_slice,pdn_psw_slice)

$(eval $(call input_hash,$(SLICE),global_place,$(SLICE)/4_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl flow/spares.tcl $(SLICE_FLOW) $(SLICE_SDC)))
$(SLICE)/5_global_place.odb: $(SLICE)/global_place.hash
	$(call layout_stage,psw_slice,global_place)

$(eval $(call input_hash,$(SLICE),detail_place,$(SLICE)/5_global_place.odb flow/detail_place.tcl flow/corridor_usage.tcl $(SLICE_FLOW) $(SLICE_SDC)))
$(SLICE)/6_detail_place.odb: $(SLICE)/detail_place.hash
	$(call layout_stage,psw_slice,detail_place)

# Slice views for the top, one corner a session
$(eval $(call input_hash,$(SLICE),views,$(SLICE)/6_detail_place.odb flow/views.tcl $(SLICE_FLOW) $(SLICE_SDC)))
$(SLICE)/views/psw_slice.lef: $(SLICE)/views.hash
	for corner in slow typ fast; do \
	    CORNER=$$corner LEVEL=psw_slice STAGE_DIR=$(SLICE) $(LAYOUT) flow/views.tcl > $(SLICE)/logs/views_$$corner.log 2>&1 \
	        || { tail -5 $(SLICE)/logs/views_$$corner.log; echo "views of psw_slice failed, see $(SLICE)/logs/views_$$corner.log"; exit 1; }; \
	done

# Layout stages of the top, with the placed slice as a block
TOP_VIEWS := $(SLICE)/views/psw_slice.lef $(SLICE)/views/psw_slice_slow.lib
$(SLICE)/views/psw_slice_slow.lib: $(SLICE)/views/psw_slice.lef ;
$(SLICE)/reports/scan_chains.txt: $(SLICE)/5_global_place.odb ;

$(eval $(call input_hash,$(TOP),floorplan,$(TOP)/1_synth.v $(TOP_VIEWS) flow/floorplan_narita_psw.tcl $(TOP_FLOW) $(TOP_SDC)))
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.hash
	$(call layout_stage,narita_psw,floorplan_narita_psw)

$(eval $(call input_hash,$(TOP),scan,$(TOP)/2_floorplan.odb flow/scan_swap.tcl $(TOP_FLOW)))
$(TOP)/3_scan.odb: $(TOP)/scan.hash
	$(call layout_stage,narita_psw,scan_swap)

$(eval $(call input_hash,$(TOP),pdn,$(TOP)/3_scan.odb flow/pdn_narita_psw.tcl $(TOP_FLOW)))
$(TOP)/4_pdn.odb: $(TOP)/pdn.hash
	$(call layout_stage,narita_psw,pdn_narita_psw)

$(eval $(call input_hash,$(TOP),global_place,$(TOP)/4_pdn.odb $(SLICE)/reports/scan_chains.txt flow/global_place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/block_budgets.tcl $(TOP_FLOW) $(TOP_SDC) $(SLICE_SDC)))
$(TOP)/5_global_place.odb: $(TOP)/global_place.hash
	$(call layout_stage,narita_psw,global_place)

$(eval $(call input_hash,$(TOP),detail_place,$(TOP)/5_global_place.odb flow/detail_place.tcl flow/corridor_usage.tcl $(TOP_FLOW) $(TOP_SDC)))
$(TOP)/6_detail_place.odb: $(TOP)/detail_place.hash
	$(call layout_stage,narita_psw,detail_place)

# The top's share of each slice port path, held to the slice budgets
$(eval $(call input_hash,$(TOP),slice_budgets,$(TOP)/6_detail_place.odb flow/slice_budgets.tcl $(TOP_FLOW) $(SLICE_SDC)))
$(TOP)/reports/slice_budgets.txt: $(TOP)/slice_budgets.hash
	$(call layout_stage,narita_psw,slice_budgets)

# CI: synthesis of both levels, the slice through global placement and its checks, equivalence of
# that netlist with the RTL, the early sign-off runs and the floorplan check
ci-flow: synth flow-checks equivalence early ci-floorplan
	@echo "ci-flow: every step passed"

flow-checks: $(SLICE)/5_global_place.odb
	@for mode in func bist shift; do \
	    MODE=$$mode LEVEL=psw_slice STAGE_DIR=$(SLICE) $(LAYOUT) flow/ci_checks.tcl > $(SLICE)/logs/checks_$$mode.log 2>&1 \
	        || { grep 'check failed' $(SLICE)/logs/checks_$$mode.log; tail -3 $(SLICE)/logs/checks_$$mode.log; \
	             echo "ci-flow: flow checks failed in $$mode mode, see $(SLICE)/logs/checks_$$mode.log"; exit 1; }; \
	done

equivalence: $(SLICE)/5_global_place.odb
	@MACROS="$(SLICE_MACROS)" $(EQUIVALENT_RTL) psw_slice $(SLICE)/5_global_place.v $(SLICE)/stages \
	    $(SLICE)/equivalence $(SLICE_RTL) > $(SLICE)/logs/equivalence.log 2>&1 \
	    || { tail -3 $(SLICE)/logs/equivalence.log; \
	         echo "ci-flow: the placed slice is not proven equal to the RTL, see $(SLICE)/logs/equivalence.log"; exit 1; }

SLICE_SIGNOFF ?= signoff/psw_slice.toml
TOP_SIGNOFF   ?= signoff/narita_psw.toml

early: $(SLICE)/5_global_place.odb $(TOP)/1_synth.v
	@signoff run $(SLICE_SIGNOFF) --early $(SLICE)/5_global_place.def --out build/signoff/psw_slice.early \
	    || { echo "ci-flow: early sign-off of psw_slice failed"; exit 1; }
	@signoff run $(TOP_SIGNOFF) --early $(TOP)/1_synth.v --out build/signoff/narita_psw.early \
	    || { echo "ci-flow: early sign-off of narita_psw failed"; exit 1; }

ci-floorplan: $(SLICE)/5_global_place.odb
	@scripts/check_floorplan --slice $(SLICE)/5_global_place.def \
	    || { echo "ci-flow: the placed slice misses a floorplan or scan target"; exit 1; }

# Floorplan and scan targets of the placed levels
floorplan-check: $(SLICE)/6_detail_place.odb $(TOP)/6_detail_place.odb
	scripts/check_floorplan --slice $(SLICE)/6_detail_place.def \
	    --top $(TOP)/6_detail_place.def --slice-lef $(SLICE)/views/psw_slice.lef

# Placement pictures for the README, drawn by scripts/placement_picture
pictures: $(SLICE)/6_detail_place.odb $(TOP)/6_detail_place.odb
	mkdir -p doc/images
	scripts/placement_picture --bin 5 $(SLICE)/6_detail_place.def doc/images/placement_picture_psw_slice.png
	scripts/placement_picture --lef $(SLICE)/views/psw_slice.lef --bin 10 $(TOP)/6_detail_place.def doc/images/placement_picture_narita_psw.png

# Routed layout pictures for the README, drawn from the GDS by scripts/layout_picture
PYTHON_EXE ?= python3
.PHONY: layout-pictures
layout-pictures: $(SLICE)/final/psw_slice.gds $(TOP)/final/narita_psw.gds
	mkdir -p doc/images
	$(PYTHON_EXE) scripts/layout_picture $(SLICE)/final/psw_slice.gds doc/images/layout_picture_psw_slice.png
	$(PYTHON_EXE) scripts/layout_picture $(TOP)/final/narita_psw.gds doc/images/layout_picture_narita_psw.png

clean:
	rm -rf $(SLICE) $(TOP)

FORCE:

# Verification: the sign-off command's function checks on both levels, coverage included, each run
# in its own folder
SIGNOFF_JOBS ?= 8
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: bench model test
bench:
	signoff run $(SLICE_SIGNOFF) --only $(BENCH_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/psw_slice.bench
	signoff run $(TOP_SIGNOFF) --only $(BENCH_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/narita_psw.bench

# Murphi models of the window fetch protocol, outside CI
model:
	model/murphi/run.sh

# The test command of CI
test: slice-harness-check bench mutant-lockstep mutant-lockstep-fault ci-flow
	@echo "test: every step passed"

# The testbench in the four-state simulator, next to the sign-off command's Verilator runs
.PHONY: bench-sim
bench-sim:
	$(SIMULATE_BENCH) designs/narita_psw.json build/bench-sim/narita_psw
	$(SIMULATE_BENCH) designs/psw_slice.json build/bench-sim/psw_slice

# The slice harness of the testbench, generated from the top's RTL, and its check in CI
.PHONY: slice-harness slice-harness-check slice-harness-fault
slice-harness:
	scripts/slice_harness

slice-harness-check:
	scripts/slice_harness --check

# Bad input: a top RTL with one changed line must no longer match the committed harness
slice-harness-fault:
	@mkdir -p $(BUILD)/slice_harness
	@sed 's/^  \/\/ Slices$$/  \/\/ Slices, changed/' rtl/top/narita_psw.sv > $(BUILD)/slice_harness/narita_psw.sv
	@if scripts/slice_harness --check --rtl $(BUILD)/slice_harness/narita_psw.sv; then \
	    echo "slice-harness-fault: a changed top RTL passed"; exit 1; fi
	@echo "slice-harness-fault: the changed top RTL failed, as it should"

# Faults in the slice monitors' view, each of which must fail its bench run with its check's message
include tb/monitor_faults.mk

# Clock tree, routing, ECO, GDS, hand-off views and the whole sign-off runs
include flow/backend.mk
include flow/release.mk

# Cell counts per level and unit, and the scan chain listing for the test team
include scripts/cell_counts.mk
include scripts/chain_listing.mk
include scripts/pictures.mk
include scripts/pin_map.mk
include scripts/power_breakdown.mk

# The project's own checks of what the sign-off command does not judge: scan shift through every
# chain, four states after reset, flat timing across both levels, the layout targets, and the
# stand-ins for the top's extra-rule DRC
include checks/scan_shift/rules.mk
include checks/four_state/rules.mk
include checks/flat_timing/rules.mk
include checks/targets/rules.mk
include checks/extra_drc/rules.mk
include checks/mutant_lockstep/rules.mk
include checks/gating_equiv/rules.mk

OWN_CHECKS := scan-shift four-state flat-timing targets mutant-lockstep gating-equiv
OWN_CHECK_FAULTS := scan-shift-faults four-state-faults flat-timing-bad targets-fault chain-listing-fault pin-map-fault windowed-extra-fault slice-harness-fault monitor-faults mutant-lockstep-fault gating-equiv-fault

# Each check runs even when one before it fails, and the target fails if any did.
.PHONY: checks check-faults
checks: $(TOP_FINAL)/narita_psw.gds $(SLICE_VIEWS)
	@failed=; for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; echo "checks: every own check passed"

check-faults: $(TOP_FINAL)/narita_psw.gds $(SLICE_VIEWS)
	@failed=; for check in $(OWN_CHECK_FAULTS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-faults: not caught:$$failed"; exit 1; fi; echo "check-faults: every fault was caught"

# Every level from a clean checkout to GDS, then the sign-off command on each and the own checks.
# The checks run even when a sign-off run fails, so that one pass lists every miss.
.PHONY: signoff
signoff: $(TOP_FINAL)/narita_psw.gds $(SLICE_VIEWS)
	@failed=; for step in signoff-top checks; do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi
