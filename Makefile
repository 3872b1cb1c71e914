# Muchalat-BRX slice
include flow/Makefile
include tests/unit/unit.mk

.PHONY: ci signoff

ci:
	signoff run signoff/brx_slice.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function
	$(MAKE) unit_timing unit_timing_bad unit_eq unit_fe antenna_cases
	$(MAKE) global_place check_placed
	signoff run signoff/brx_slice.toml --early $(GLOBAL_DB) --out $(BUILD)/ci/early

# Every stage to GDS, the whole sign-off run and, beside it on CHECKS_THREADS
# cores, the project's own checks on the final database. The own checks run
# even when sign-off fails, and make then fails. SIGNOFF_FLAGS=--release
# runs sign-off with the release bars.
SIGNOFF_CORES ?= 10
SIGNOFF_FLAGS ?=
signoff: $(FINAL_GDS)
	@mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run signoff/brx_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/run.log 2>&1 & pid=$$!; \
	for check in scan_shift reset_x utilization power_ratio clock_report antenna_gds; do \
	  $(MAKE) $$check || status=1; \
	done; \
	wait $$pid || status=1; \
	cat $(BUILD)/signoff/run.log; \
	exit $$status

include flow/handoff.mk
include tests/formal/formal.mk
