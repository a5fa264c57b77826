# Pictures of the routed levels for the documents: placement by unit, and routing by layer pair.
# PICTURE_RUN names the run on every picture, for example
#   make unit-pictures PICTURE_RUN=R13 PICTURE_SLICE=build/r13/psw_slice PICTURE_TOP=build/r13/narita_psw

PICTURE_SLICE ?= $(BUILD)/psw_slice
PICTURE_TOP   ?= $(BUILD)/narita_psw
PICTURE_DIR   ?= doc/images
PICTURE_RUN   ?=

# Lower left corner of each detail in um: the slice's west corridor at the northern macro pair,
# and the top's channel between slices 1 and 2 under its port banks
PICTURE_SLICE_DETAIL ?= 115,1264
PICTURE_TOP_DETAIL   ?= 2057,1494

PICTURE_SCRIPTS   := scripts/picture_canvas.py
PICTURE_SLICE_DEF := $(PICTURE_SLICE)/final/psw_slice.def
PICTURE_SLICE_LEF := $(PICTURE_SLICE)/final/psw_slice.lef
PICTURE_TOP_DEF   := $(PICTURE_TOP)/final/narita_psw.def

SLICE_PAIRS := metal1_metal2 metal3_metal4 metal5_topmetal1
TOP_PAIRS   := $(SLICE_PAIRS) topmetal2

UNIT_PICTURES    := $(PICTURE_DIR)/unit_picture_psw_slice.png $(PICTURE_DIR)/unit_picture_narita_psw.png
SLICE_ROUTING    := $(foreach pair,$(SLICE_PAIRS),$(PICTURE_DIR)/routing_picture_psw_slice_$(pair).png)
TOP_ROUTING      := $(foreach pair,$(TOP_PAIRS),$(PICTURE_DIR)/routing_picture_narita_psw_$(pair).png)

picture_run = $(if $(PICTURE_RUN),--run $(PICTURE_RUN),$(error set PICTURE_RUN to the run that the pictures show))

.PHONY: unit-pictures
unit-pictures: $(UNIT_PICTURES) $(SLICE_ROUTING) $(TOP_ROUTING)

$(PICTURE_DIR)/unit_picture_psw_slice.png: $(PICTURE_SLICE_DEF) scripts/unit_picture $(PICTURE_SCRIPTS)
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/unit_picture $(picture_run) $(foreach macro,$(SLICE_MACROS),--macro $(macro)) $< $@

$(PICTURE_DIR)/unit_picture_narita_psw.png: $(PICTURE_TOP_DEF) $(PICTURE_SLICE_LEF) scripts/unit_picture $(PICTURE_SCRIPTS)
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/unit_picture $(picture_run) $(foreach macro,$(TOP_MACROS),--macro $(macro)) \
	    --block $(PICTURE_SLICE_LEF) $< $@

$(SLICE_ROUTING) &: $(PICTURE_SLICE_DEF) scripts/routing_picture $(PICTURE_SCRIPTS)
	@mkdir -p $(PICTURE_DIR)
	$(PYTHON_EXE) scripts/routing_picture $(picture_run) $(foreach macro,$(SLICE_MACROS),--macro $(macro)) \
	    --detail $(PICTURE_SLICE_DETAIL) --pair Metal1,Metal2 --pair Metal3,Metal4 --pair Metal5,TopMetal1 \
	    $< $(PICTURE_DIR)/routing_picture_psw_slice

# The top is drawn with the slice's own routing in each of its four placements
$(TOP_ROUTING) &: $(PICTURE_TOP_DEF) $(PICTURE_SLICE_LEF) $(PICTURE_SLICE_DEF) scripts/routing_picture $(PICTURE_SCRIPTS)
	@mkdir -p $(PICTURE_DIR)
	$(PYTHON_EXE) scripts/routing_picture $(picture_run) $(foreach macro,$(TOP_MACROS),--macro $(macro)) \
	    --block $(PICTURE_SLICE_LEF) --block-def $(PICTURE_SLICE_DEF) \
	    $(foreach macro,$(SLICE_MACROS),--block-macro $(macro)) \
	    --detail $(PICTURE_TOP_DETAIL) --pair Metal1,Metal2 --pair Metal3,Metal4 --pair Metal5,TopMetal1 --pair TopMetal2 \
	    $< $(PICTURE_DIR)/routing_picture_narita_psw
