# Flat timing of the top with the four placed slices, every mode at the slow and fast corners

FLAT_TOP_DIR       ?= $(BUILD)/narita_psw/final
FLAT_SLICE_DIR     ?= $(BUILD)/psw_slice/final
FLAT_SIGNOFF_TOP   ?= $(BUILD)/signoff/narita_psw
FLAT_SIGNOFF_SLICE ?= $(BUILD)/signoff/psw_slice
FLAT_DIR           ?= $(BUILD)/flat/check
FLAT_INPUT_DIR     ?= $(FLAT_DIR)/inputs
FLAT_SDC_DIR       ?= constraints
FLAT_JOBS          ?= 2

# Every signal net of both levels is routed and extracted, so a driver without parasitics means that
# the netlist and the SPEF do not belong together.
FLAT_MAX_UNANNOTATED ?= 0

# Parasitics from the flow's own extraction, scaled by 1.12 at the slow corner and by 0.88 at the
# fast one as sign-off scales its own. FLAT_SPEF_FROM=signoff takes sign-off's extraction instead,
# which is already scaled, to tell differences of extraction from those of the hierarchy.
FLAT_SPEF_FROM ?= flow
FLAT_CAP_slow  := 1.12
FLAT_CAP_fast  := 0.88
FLAT_SIGNOFF_CORNER_slow := slow_1p08V_125C
FLAT_SIGNOFF_CORNER_fast := fast_1p32V_m40C

FLAT_MODES    := func bist shift
FLAT_CORNERS  := slow fast
FLAT_SCRIPTS  := checks/flat_timing/flat_timing.tcl scripts/scale_spef
FLAT_JUDGE     = checks/flat_timing/summarize.py --signoff-top $(FLAT_SIGNOFF_TOP) \
    --signoff-slice $(FLAT_SIGNOFF_SLICE) --max-unannotated $(FLAT_MAX_UNANNOTATED)

.PHONY: flat-timing flat-timing-sessions flat-timing-bad

# Stable copies of the routed netlists, and the parasitics of each corner
$(FLAT_INPUT_DIR)/narita_psw.v: $(FLAT_TOP_DIR)/narita_psw.v
	@mkdir -p $(@D)
	cp $< $@

$(FLAT_INPUT_DIR)/psw_slice.v: $(FLAT_SLICE_DIR)/psw_slice.v
	@mkdir -p $(@D)
	cp $< $@

# $(1) corner
define flat_parasitics
ifeq ($(FLAT_SPEF_FROM),signoff)
$(FLAT_INPUT_DIR)/narita_psw_$(1).spef: $(FLAT_SIGNOFF_TOP)/parasitics/$(FLAT_SIGNOFF_CORNER_$(1)).spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(FLAT_INPUT_DIR)/psw_slice_$(1).spef: $(FLAT_SIGNOFF_SLICE)/parasitics/$(FLAT_SIGNOFF_CORNER_$(1)).spef
	@mkdir -p $$(@D)
	cp $$< $$@
else
$(FLAT_INPUT_DIR)/narita_psw_$(1).spef: $(FLAT_TOP_DIR)/narita_psw.spef scripts/scale_spef
	@mkdir -p $$(@D)
	scripts/scale_spef $(FLAT_CAP_$(1)) $$< $$@

$(FLAT_INPUT_DIR)/psw_slice_$(1).spef: $(FLAT_SLICE_DIR)/psw_slice.spef scripts/scale_spef
	@mkdir -p $$(@D)
	scripts/scale_spef $(FLAT_CAP_$(1)) $$< $$@
endif
endef
$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_parasitics,$(corner))))

# One session a mode and corner: $(1) mode, $(2) corner
define flat_session
$(FLAT_DIR)/$(1)_$(2)/summary.tsv: $(FLAT_INPUT_DIR)/narita_psw.v $(FLAT_INPUT_DIR)/psw_slice.v \
        $(FLAT_INPUT_DIR)/narita_psw_$(2).spef $(FLAT_INPUT_DIR)/psw_slice_$(2).spef \
        $(FLAT_SDC_DIR)/narita_psw.sdc $(FLAT_SDC_DIR)/narita_psw_$(1).sdc $(FLAT_SCRIPTS)
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(abspath $(FLAT_SDC_DIR)/narita_psw_$(1).sdc) \
	FLAT_TOP_NETLIST=$(FLAT_INPUT_DIR)/narita_psw.v FLAT_SLICE_NETLIST=$(FLAT_INPUT_DIR)/psw_slice.v \
	FLAT_TOP_SPEF=$(FLAT_INPUT_DIR)/narita_psw_$(2).spef FLAT_SLICE_SPEF=$(FLAT_INPUT_DIR)/psw_slice_$(2).spef \
	FLAT_OUT=$$(@D) $(LAYOUT) checks/flat_timing/flat_timing.tcl > $$(@D).log 2>&1 \
	    || { tail -5 $$(@D).log; echo "flat timing session $(1)_$(2) failed, see $$(@D).log"; exit 1; }
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

flat-timing-sessions: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner)/summary.tsv))

# A session that fails leaves no summary, which the judgement reports, so every session is run.
flat-timing:
	-@$(MAKE) --no-print-directory -k -j$(FLAT_JOBS) -f $(firstword $(MAKEFILE_LIST)) flat-timing-sessions
	$(FLAT_JUDGE) --runs $(FLAT_DIR) --report $(FLAT_DIR)/flat_timing.txt

# Bad inputs, which the check must fail: the core clock period cut by 20% in the functional mode at
# the slow corner, and one slice net in a hundred left out of the SPEF at the fast corner.
FLAT_BAD_DIR := $(FLAT_DIR)/bad

$(FLAT_BAD_DIR)/constraints/narita_psw.sdc: constraints/narita_psw.sdc
	@mkdir -p $(@D)
	sed 's/-name core_clk -period 8.70 /-name core_clk -period 6.96 /' $< > $@
	grep -q -- '-period 6.96 ' $@

$(FLAT_BAD_DIR)/constraints/narita_psw_func.sdc: constraints/narita_psw_func.sdc
	@mkdir -p $(@D)
	cp $< $@

$(FLAT_BAD_DIR)/inputs/psw_slice_fast.spef: $(FLAT_INPUT_DIR)/psw_slice_fast.spef
	@mkdir -p $(@D)
	awk '/^\*D_NET/ { net++; drop = (net % 100 == 0) } !drop { print }' $< > $@

$(FLAT_BAD_DIR)/inputs/%: $(FLAT_INPUT_DIR)/%
	@mkdir -p $(@D)
	ln -sf $(abspath $<) $@

FLAT_BAD_INPUTS := narita_psw.v psw_slice.v narita_psw_slow.spef psw_slice_slow.spef narita_psw_fast.spef psw_slice_fast.spef
FLAT_BAD_SESSION = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FLAT_MODES=func \
    FLAT_DIR=$(FLAT_BAD_DIR) FLAT_INPUT_DIR=$(FLAT_BAD_DIR)/inputs

flat-timing-bad: $(FLAT_BAD_DIR)/constraints/narita_psw.sdc $(FLAT_BAD_DIR)/constraints/narita_psw_func.sdc \
        $(addprefix $(FLAT_BAD_DIR)/inputs/,$(FLAT_BAD_INPUTS))
	-@$(FLAT_BAD_SESSION) FLAT_SDC_DIR=$(FLAT_BAD_DIR)/constraints $(FLAT_BAD_DIR)/func_slow/summary.tsv
	-@$(FLAT_BAD_SESSION) $(FLAT_BAD_DIR)/func_fast/summary.tsv
	@! $(FLAT_JUDGE) --runs $(FLAT_BAD_DIR) --sessions "func_slow func_fast" --report $(FLAT_BAD_DIR)/flat_timing.txt \
	    > $(FLAT_BAD_DIR)/judge.txt 2>&1 || { cat $(FLAT_BAD_DIR)/judge.txt; echo "flat-timing-bad: the check passed on bad inputs"; exit 1; }
	@grep '^FAIL' $(FLAT_BAD_DIR)/judge.txt
	@grep -q '^FAIL flat_timing.func_slow.setup ' $(FLAT_BAD_DIR)/judge.txt && grep -q '^FAIL flat_timing.func_fast.annotation ' $(FLAT_BAD_DIR)/judge.txt \
	    || { echo "flat-timing-bad: the expected items did not fail, see $(FLAT_BAD_DIR)/judge.txt"; exit 1; }
	@echo "flat-timing-bad: the check failed on both bad inputs, as it should"
