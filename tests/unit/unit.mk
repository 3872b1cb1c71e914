# Unit checks, included from the top Makefile
.PHONY: unit_timing unit_eq unit_fe

UNIT_EQ_OUT ?= $(BUILD)/unit_eq

unit_timing:
	TIMING_OUT=$(BUILD)/unit_timing tests/unit/run_timing.sh rtl

unit_eq:
	EQ_OUT=$(UNIT_EQ_OUT) tests/unit/run_eq.sh rtl

unit_fe:
	FE_OUT=$(BUILD)/unit_fe tests/unit/run_fe.sh rtl

# The fe_timing unit check on each deliberate bug of tests/cases/timing_gain
# (the gain taken in another cycle than the plan's): each must fail it
.PHONY: unit_timing_bad
unit_timing_bad:
	@for case in tests/cases/timing_gain/*.patch; do \
	  name=$$(basename $$case .patch); dir=$(BUILD)/unit_timing_bad/$$name; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/rtl && \
	  patch -s -p1 -d $$dir < $$case || exit 1; \
	  if TIMING_OUT=$$dir/out tests/unit/run_timing.sh $$dir/rtl > $$dir/run.log 2>&1; then \
	    echo "unit_timing_bad: $$name passed the unit check"; exit 1; \
	  fi; \
	  grep -q "^timing_tb: FAIL$$" $$dir/run.log || { echo "unit_timing_bad: $$name did not reach the step check"; tail -5 $$dir/run.log; exit 1; }; \
	  echo "unit_timing_bad: $$name fails the unit check:"; grep "gain_writes" $$dir/run.log | head -3; \
	done
