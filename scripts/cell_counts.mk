# Cells of both levels as placed and routed, by unit and by the flow's own cells

CELL_COUNTS_DIR   ?= $(BUILD)/cell_counts
CELL_COUNTS_SLICE ?= $(BUILD)/psw_slice
CELL_COUNTS_TOP   ?= $(BUILD)/narita_psw

CELL_COUNTS_SLICE_DEF = $(CELL_COUNTS_SLICE)/final/psw_slice.def
CELL_COUNTS_TOP_DEF   = $(CELL_COUNTS_TOP)/final/narita_psw.def
CELL_COUNTS_LEF       = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(SLICE_MACROS) $(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
    $(CELL_COUNTS_SLICE)/final/psw_slice.lef

.PHONY: cell-counts

cell-counts: $(CELL_COUNTS_SLICE_DEF) $(CELL_COUNTS_TOP_DEF) $(CELL_COUNTS_SLICE)/final/psw_slice.lef scripts/cell_counts
	scripts/cell_counts --slice-def $(CELL_COUNTS_SLICE_DEF) --top-def $(CELL_COUNTS_TOP_DEF) \
	    --slice-placed-def $(CELL_COUNTS_SLICE)/6_detail_place.def \
	    --top-placed-def $(CELL_COUNTS_TOP)/6_detail_place.def \
	    $(foreach lef,$(CELL_COUNTS_LEF),--lef $(lef)) --out $(CELL_COUNTS_DIR)
