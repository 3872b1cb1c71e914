# Unit checks of release 1.1's patched RTL, included from the top Makefile
.PHONY: unit_timing

unit_timing: $(ECO_DESIGN_JSON)
	TIMING_OUT=$(ECO_BUILD)/unit_timing tests/unit/run_timing.sh $(ECO_SRC)/rtl
