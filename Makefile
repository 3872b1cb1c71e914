# Muchalat-BRX slice
include flow/Makefile
include eco/eco.mk
include tests/unit/unit.mk

.PHONY: ci signoff signoff_1_0

ci:
	signoff run signoff/brx_slice.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function
	$(MAKE) eco_src unit_timing unit_timing_bad unit_eq
	signoff run signoff/brx_slice_eco.toml --only design,bench --out $(BUILD)/ci/eco_function
	$(MAKE) global_place check_placed
	signoff run signoff/brx_slice.toml --early $(GLOBAL_DB) --out $(BUILD)/ci/early

# Release 1.1: release 1.0's stages to its final database, the ECO's stages
# on it, the whole sign-off run of the ECO's configuration and the project's
# own checks on the ECO's database. The own checks run beside sign-off, on
# CHECKS_THREADS cores, and even when sign-off fails; make then fails.
# Sign-off's output follows the checks'. SIGNOFF_FLAGS=--release runs
# sign-off with the release bars; the release run of 1.1 adds --record, which
# writes its figures to runs/signoff.csv (to be committed).
SIGNOFF_CORES ?= 10
SIGNOFF_FLAGS ?=
signoff: $(FINAL_GDS) $(ECO_FINAL_GDS) $(ECO_REPORT)
	@mkdir -p $(ECO_BUILD)/signoff
	status=0; \
	signoff run signoff/brx_slice_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(ECO_BUILD)/signoff/run.log 2>&1 & pid=$$!; \
	for check in eco_scan_shift eco_reset_x eco_utilization eco_power_ratio eco_clock_report; do \
	  $(MAKE) $$check || status=1; \
	done; \
	wait $$pid || status=1; \
	cat $(ECO_BUILD)/signoff/run.log; \
	exit $$status

# Release 1.0: every stage to GDS, its sign-off run and the own checks on its
# final database
signoff_1_0: $(FINAL_GDS)
	@mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run signoff/brx_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/run.log 2>&1 & pid=$$!; \
	for check in scan_shift reset_x utilization power_ratio clock_report; do \
	  $(MAKE) $$check || status=1; \
	done; \
	wait $$pid || status=1; \
	cat $(BUILD)/signoff/run.log; \
	exit $$status

include flow/handoff.mk
include tests/formal/formal.mk
