# Antenna rules on the GDS of both levels with a diode counted only from the layer that joins it.
# The sign-off command's antenna check reads the router's abstract of the slice, which has no
# antenna values, so nets across the slice's edge are judged here on the merged GDS.

STRICT_ANTENNA     := checks/antenna/strict_antenna
STRICT_ANTENNA_OUT ?= $(BUILD)/strict_antenna
PYTHON_EXE         ?= python3

.PHONY: strict-antenna strict-antenna-fault

# Both levels side by side, each on one core; the target fails if either does.
strict-antenna: $(SLICE_FINAL)/psw_slice.gds $(TOP_FINAL)/narita_psw.gds
	@mkdir -p $(STRICT_ANTENNA_OUT)
	@$(PYTHON_EXE) $(STRICT_ANTENNA) --gds $(SLICE_FINAL)/psw_slice.gds --top psw_slice --out $(STRICT_ANTENNA_OUT)/psw_slice \
	    > $(STRICT_ANTENNA_OUT)/psw_slice.log 2>&1 & slice=$$!; \
	$(PYTHON_EXE) $(STRICT_ANTENNA) --gds $(TOP_FINAL)/narita_psw.gds --top narita_psw --out $(STRICT_ANTENNA_OUT)/narita_psw \
	    > $(STRICT_ANTENNA_OUT)/narita_psw.log 2>&1; top=$$?; \
	wait $$slice; slice=$$?; \
	cat $(STRICT_ANTENNA_OUT)/psw_slice.log $(STRICT_ANTENNA_OUT)/narita_psw.log; \
	if [ $$slice -eq 0 ] && [ $$top -eq 0 ]; then echo "CHECK PASS strict_antenna (both levels)"; \
	else echo "CHECK FAIL strict_antenna (slice exit $$slice, top exit $$top)"; exit 1; fi

# Bad input: an inverter with a long wire on its input must be marked, and without it must not
strict-antenna-fault:
	@$(PYTHON_EXE) $(STRICT_ANTENNA) --fault --out $(STRICT_ANTENNA_OUT)/fault
