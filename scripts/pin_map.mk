# Pin map of the top, with its supply straps, slice placements and spare cells, for chip integration.
# PIN_MAP_RUN names the layout run of the DEFs, for example
#   make pin-map PIN_MAP_RUN=R13 PIN_MAP_DEF=build/r13/narita_psw/final/narita_psw.def \
#       PIN_MAP_SLICE_DEF=build/r13/psw_slice/final/psw_slice.def

BUILD             ?= build
PLATFORM_DIR      ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PIN_MAP           := scripts/pin_map
PIN_MAP_DEF       ?= $(BUILD)/narita_psw/final/narita_psw.def
PIN_MAP_SLICE_DEF ?= $(BUILD)/psw_slice/final/psw_slice.def
PIN_MAP_LEF       ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
PIN_MAP_OUT       ?= doc/pin_map.rst
PIN_MAP_RUN       ?=
PIN_MAP_FAULT_OUT ?= $(BUILD)/pin_map_fault

pin_map_run = $(if $(PIN_MAP_RUN),--run $(PIN_MAP_RUN),$(error set PIN_MAP_RUN to the run that the DEFs come from))

.PHONY: pin-map pin-map-fault

pin-map: $(PIN_MAP_DEF) $(PIN_MAP_SLICE_DEF) $(PIN_MAP)
	$(PIN_MAP) --def $(PIN_MAP_DEF) --slice-def $(PIN_MAP_SLICE_DEF) \
	    $(foreach lef,$(PIN_MAP_LEF),--lef $(lef)) $(pin_map_run) --out $(PIN_MAP_OUT)

# Bad input: a top DEF with src_valid moved 50 um inside the die must give no pin map
pin-map-fault: $(PIN_MAP_DEF) $(PIN_MAP_SLICE_DEF) $(PIN_MAP)
	@mkdir -p $(PIN_MAP_FAULT_OUT)
	@rm -f $(PIN_MAP_FAULT_OUT)/pin_map.rst
	@sed '/^    - src_valid /,/PLACED/ s/PLACED ( [0-9]* /PLACED ( 50000 /' $(PIN_MAP_DEF) > $(PIN_MAP_FAULT_OUT)/narita_psw.def
	@if $(PIN_MAP) --def $(PIN_MAP_FAULT_OUT)/narita_psw.def --slice-def $(PIN_MAP_SLICE_DEF) \
	        $(foreach lef,$(PIN_MAP_LEF),--lef $(lef)) --run fault --out $(PIN_MAP_FAULT_OUT)/pin_map.rst \
	        > $(PIN_MAP_FAULT_OUT)/pin_map.log 2>&1 || test -e $(PIN_MAP_FAULT_OUT)/pin_map.rst; then \
	    echo "pin-map-fault: a pin inside the die was mapped, see $(PIN_MAP_FAULT_OUT)/pin_map.log"; exit 1; \
	else \
	    echo "pin-map-fault: refused the moved pin: $$(tail -1 $(PIN_MAP_FAULT_OUT)/pin_map.log)"; \
	fi
