# Unit checks of release 1.1's patched RTL, included from the top Makefile
.PHONY: unit_timing unit_eq

UNIT_EQ_OUT ?= $(ECO_BUILD)/unit_eq

unit_timing: $(ECO_DESIGN_JSON)
	TIMING_OUT=$(ECO_BUILD)/unit_timing tests/unit/run_timing.sh $(ECO_SRC)/rtl

unit_eq: $(ECO_DESIGN_JSON)
	EQ_OUT=$(UNIT_EQ_OUT) tests/unit/run_eq.sh $(ECO_SRC)/rtl
