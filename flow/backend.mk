# Clock tree, routing, ECO, finishing, GDS and hand-off views of both levels, then their sign-off runs

include tools/backend.mk

BACKEND_COMMON := flow/backend_common.tcl scripts/scale_spef $(FLOW_COMMON) $(LAYOUT_HOOKS)
KIT_GDS        := $(PLATFORM_DIR)/gds
KIT_LEF        := $(PLATFORM_DIR)/lef
EMPTY_CELLS    := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
SLICE_FINAL    := $(SLICE)/final
TOP_FINAL      := $(TOP)/final
SLICE_VIEWS    := $(SLICE_FINAL)/psw_slice.lef $(foreach corner,slow typ fast,$(SLICE_FINAL)/psw_slice_$(corner).lib)

.PHONY: slice-route top-route slice-gds top-gds handoff signoff-slice signoff-top

slice-route: $(SLICE_FINAL)/psw_slice.def
top-route: $(TOP_FINAL)/narita_psw.def
slice-gds: $(SLICE_FINAL)/psw_slice.gds
top-gds: $(TOP_FINAL)/narita_psw.gds
handoff: $(SLICE_FINAL)/psw_slice.gds $(SLICE_VIEWS) $(TOP_FINAL)/narita_psw.gds \
    $(foreach level,psw_slice narita_psw,$(BUILD)/$(level)/final/$(level).v $(BUILD)/$(level)/final/$(level).spef)

# $(1) level, $(2) its constraints, $(3) block views the level reads
define backend_stages
$(eval $(call input_hash,$(BUILD)/$(1),cts,$(BUILD)/$(1)/6_detail_place.odb $(3) flow/cts.tcl $(BACKEND_COMMON) $(2)))
$(BUILD)/$(1)/7_cts.odb: $(BUILD)/$(1)/cts.hash
	$$(call layout_stage,$(1),cts)

$(eval $(call input_hash,$(BUILD)/$(1),route,$(BUILD)/$(1)/7_cts.odb flow/route.tcl $(BACKEND_COMMON) $(2)))
$(BUILD)/$(1)/9_route.odb: $(BUILD)/$(1)/route.hash
	$$(call layout_stage,$(1),route)

$(eval $(call input_hash,$(BUILD)/$(1),eco,$(BUILD)/$(1)/9_route.odb flow/eco.tcl $(BACKEND_COMMON) $(2)))
$(BUILD)/$(1)/10_eco.odb: $(BUILD)/$(1)/eco.hash
	$$(call layout_stage,$(1),eco)

$(eval $(call input_hash,$(BUILD)/$(1),finish,$(BUILD)/$(1)/10_eco.odb flow/finish.tcl $(BACKEND_COMMON) $(2)))
$(BUILD)/$(1)/final/$(1).def: $(BUILD)/$(1)/finish.hash
	$$(call layout_stage,$(1),finish)
$(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/final/$(1).spef: $(BUILD)/$(1)/final/$(1).def ;
endef

$(eval $(call backend_stages,psw_slice,$(SLICE_SDC) flow/config_psw_slice.tcl,))
$(eval $(call backend_stages,narita_psw,$(TOP_SDC) $(SLICE_SDC) flow/config_narita_psw.tcl,$(SLICE_VIEWS)))

# Slice views for the top and for hand-off, one corner a session
$(SLICE_FINAL)/psw_slice.lef: $(SLICE_FINAL)/psw_slice.def flow/views_routed.tcl $(BACKEND_COMMON) $(SLICE_SDC)
	for corner in slow typ fast; do \
	    CORNER=$$corner LEVEL=psw_slice STAGE_DIR=$(SLICE) $(LAYOUT) flow/views_routed.tcl > $(SLICE)/logs/views_routed_$$corner.log 2>&1 \
	        || { tail -5 $(SLICE)/logs/views_routed_$$corner.log; echo "routed views of psw_slice failed, see $(SLICE)/logs/views_routed_$$corner.log"; exit 1; }; \
	done
$(foreach corner,slow typ fast,$(SLICE_FINAL)/psw_slice_$(corner).lib): $(SLICE_FINAL)/psw_slice.lef ;

# GDS
$(SLICE_FINAL)/psw_slice.gds: $(SLICE_FINAL)/psw_slice.def scripts/merge_gds
	scripts/merge_gds --tech $(PLATFORM_DIR)/sg13g2.lyt --top psw_slice --allow-empty '$(EMPTY_CELLS)' \
	    --lef $(KIT_LEF)/sg13g2_tech.lef --lef $(KIT_LEF)/sg13g2_stdcell.lef \
	    $(foreach macro,$(SLICE_MACROS),--lef $(KIT_LEF)/$(macro).lef) \
	    --gds $(KIT_GDS)/sg13g2_stdcell.gds $(foreach macro,$(SLICE_MACROS),--gds $(KIT_GDS)/$(macro).gds) \
	    -o $@ $< > $(SLICE)/logs/gds.log 2>&1 \
	    || { tail -5 $(SLICE)/logs/gds.log; echo "GDS of psw_slice failed, see $(SLICE)/logs/gds.log"; exit 1; }

# The assembled top: the band, its own cells and the four slice placements from the slice's GDS
$(TOP_FINAL)/narita_psw.gds: $(TOP_FINAL)/narita_psw.def $(SLICE_FINAL)/psw_slice.gds $(SLICE_FINAL)/psw_slice.lef scripts/merge_gds
	scripts/merge_gds --tech $(PLATFORM_DIR)/sg13g2.lyt --top narita_psw --allow-empty '$(EMPTY_CELLS)' \
	    --lef $(KIT_LEF)/sg13g2_tech.lef --lef $(KIT_LEF)/sg13g2_stdcell.lef \
	    $(foreach macro,$(TOP_MACROS),--lef $(KIT_LEF)/$(macro).lef) --lef $(SLICE_FINAL)/psw_slice.lef \
	    --gds $(KIT_GDS)/sg13g2_stdcell.gds $(foreach macro,$(TOP_MACROS) $(SLICE_MACROS),--gds $(KIT_GDS)/$(macro).gds) \
	    --gds $(SLICE_FINAL)/psw_slice.gds \
	    -o $@ $< > $(TOP)/logs/gds.log 2>&1 \
	    || { tail -5 $(TOP)/logs/gds.log; echo "GDS of narita_psw failed, see $(TOP)/logs/gds.log"; exit 1; }

# Sign-off, one whole run at a time: the slice first, since the top reads its report
signoff-slice: $(SLICE_FINAL)/psw_slice.gds $(SLICE)/1_synth.v
	signoff run $(SLICE_SIGNOFF) -j $(THREADS) --out build/signoff/psw_slice

signoff-top: signoff-slice $(TOP_FINAL)/narita_psw.gds $(TOP)/1_synth.v
	signoff run $(TOP_SIGNOFF) -j $(THREADS) --out build/signoff/narita_psw
