# Project checks beside the sign-off command, included from flow/Makefile
CHECKS_DIR := $(BUILD)/checks
CHECKS_THREADS := 4

# The checks read the final database and its netlist unless CHECK_STAGE
# names an earlier stage (place), whose netlist is then written here.
CHECK_STAGE ?= final
STAGE_DB := $(BUILD)/$(CHECK_STAGE)/$(DESIGN).odb
ifeq ($(CHECK_STAGE),final)
STAGE_NETLIST := $(BUILD)/final/$(DESIGN).v
POWER_CLOCKS ?= propagated
else
STAGE_NETLIST := $(CHECKS_DIR)/$(CHECK_STAGE)/$(DESIGN).v
POWER_CLOCKS ?= ideal

$(STAGE_NETLIST): $(STAGE_DB)
	@mkdir -p $(@D)
	printf '%s\n' 'read_db $<' 'write_verilog $@' > $(@D)/write_netlist.tcl
	$(OPENROAD) $(@D)/write_netlist.tcl
endif

SCAN_NETLIST ?= $(STAGE_NETLIST)
SCAN_CHAINS_RPT ?= $(BUILD)/place/scan_chains.rpt
UTILIZATION_DB ?= $(STAGE_DB)
UTILIZATION_START_DB ?= $(FLOORPLAN_DB)
POWER_NETLIST ?= $(STAGE_NETLIST)
POWER_DB ?= $(STAGE_DB)
# empty: the SPEF beside the database, if there is one
POWER_SPEF ?=
POWER_LIMIT := 0.15

.PHONY: scan_shift reset_x utilization power_ratio check_bad_inputs

scan_shift: $(SCAN_NETLIST) $(SCAN_CHAINS_RPT)
	NETLIST=$(SCAN_NETLIST) CHAINS=$(SCAN_CHAINS_RPT) SCAN_SHIFT_OUT=$(CHECKS_DIR)/scan_shift/good \
	  THREADS=$(CHECKS_THREADS) scripts/scan_shift/run.sh

reset_x:
	RESET_X_OUT=$(CHECKS_DIR)/reset_x scripts/reset_x/run.sh good

utilization: $(UTILIZATION_DB) $(UTILIZATION_START_DB)
	@mkdir -p $(CHECKS_DIR)/utilization
	UTILIZATION_DB=$(UTILIZATION_DB) UTILIZATION_START_DB=$(UTILIZATION_START_DB) CORE_UTILIZATION=$(CORE_UTILIZATION) \
	  $(OPENROAD) scripts/utilization.tcl 2>&1 | tee $(CHECKS_DIR)/utilization/utilization.log

power_ratio: $(POWER_NETLIST) $(POWER_DB)
	NETLIST=$(POWER_NETLIST) POWER_DB=$(POWER_DB) SPEF=$(POWER_SPEF) CLOCKS=$(POWER_CLOCKS) LIMIT=$(POWER_LIMIT) \
	  POWER_OUT=$(CHECKS_DIR)/power_ratio/good THREADS=$(CHECKS_THREADS) scripts/power_ratio/run.sh

# bad inputs, each built from the good one
BAD_DIR := $(CHECKS_DIR)/bad

$(BAD_DIR)/scan_order.v: $(SCAN_NETLIST) $(SCAN_CHAINS_RPT)
	@mkdir -p $(@D)
	python3 scripts/scan_shift/break_chain.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS_RPT) --mode order --out $@

$(BAD_DIR)/scan_open.v: $(SCAN_NETLIST) $(SCAN_CHAINS_RPT)
	@mkdir -p $(@D)
	python3 scripts/scan_shift/break_chain.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS_RPT) --mode open --out $@

# one SRAM taken out of a copy of the database
$(BAD_DIR)/utilization.odb: $(UTILIZATION_DB)
	@mkdir -p $(@D)
	printf '%s\n' 'read_db $<' 'set sram [[ord::get_db_block] findInst u_taps2.u_macro]' \
	  'if {$$sram eq "NULL"} {exit 1}' 'odb::dbInst_destroy $$sram' 'write_db $@' > $(@D)/utilization_bad.tcl
	$(OPENROAD) $(@D)/utilization_bad.tcl

$(BAD_DIR)/power_gates_open.v: $(POWER_NETLIST)
	@mkdir -p $(@D)
	python3 scripts/power_ratio/open_gates.py --netlist $(POWER_NETLIST) --out $@

# Each run must fail, and with the check's own verdict rather than for want
# of a tool or a file.
define expect_failure
	@echo "bad input: $(1)"
	@if $(2) > $(BAD_DIR)/$(1).log 2>&1; then \
	  echo "$(1): the check passed on its bad input"; exit 1; \
	elif ! grep -q '$(3)' $(BAD_DIR)/$(1).log; then \
	  tail -5 $(BAD_DIR)/$(1).log; echo "$(1): failed without '$(3)', see $(BAD_DIR)/$(1).log"; exit 1; \
	else \
	  grep -m 3 '$(3)' $(BAD_DIR)/$(1).log; echo "$(1): failed as it must"; \
	fi
endef

SCAN_ORDER_RUN = NETLIST=$(BAD_DIR)/scan_order.v CHAINS=$(SCAN_CHAINS_RPT) SCAN_SHIFT_OUT=$(CHECKS_DIR)/scan_shift/order \
  THREADS=$(CHECKS_THREADS) scripts/scan_shift/run.sh
SCAN_OPEN_RUN = NETLIST=$(BAD_DIR)/scan_open.v CHAINS=$(SCAN_CHAINS_RPT) SCAN_SHIFT_OUT=$(CHECKS_DIR)/scan_shift/open \
  THREADS=$(CHECKS_THREADS) scripts/scan_shift/run.sh
RESET_X_BAD_RUN = RESET_X_OUT=$(CHECKS_DIR)/reset_x scripts/reset_x/run.sh bad
UTILIZATION_BAD_RUN = UTILIZATION_DB=$(BAD_DIR)/utilization.odb UTILIZATION_START_DB=$(UTILIZATION_START_DB) \
  CORE_UTILIZATION=$(CORE_UTILIZATION) $(OPENROAD) scripts/utilization.tcl
POWER_BAD_RUN = NETLIST=$(BAD_DIR)/power_gates_open.v POWER_DB=$(POWER_DB) SPEF=$(POWER_SPEF) CLOCKS=$(POWER_CLOCKS) \
  LIMIT=$(POWER_LIMIT) POWER_OUT=$(CHECKS_DIR)/power_ratio/gates_open THREADS=$(CHECKS_THREADS) scripts/power_ratio/run.sh

# the placed database, which has no trunk and no trees
CLOCK_BAD_RUN = CLOCK_DB=$(PLACE_DB) CLOCK_PARASITICS=placement CLOCK_REPORT=$(BAD_DIR)/clock.rpt \
  THREADS=$(CHECKS_THREADS) $(OPENROAD) scripts/clock_report.tcl

# the checked database with clk_axi 1 ns late at its pin, over three times
# the crossing target
$(BAD_DIR)/clock_axi_late.sdc: $(SDC)
	@mkdir -p $(@D)
	printf '%s\n' 'source $(SDC)' 'set_clock_latency -source 1.0 [get_clocks clk_axi]' > $@

CLOCK_LATE_RUN = CLOCK_DB=$(STAGE_DB) SDC=$(BAD_DIR)/clock_axi_late.sdc CLOCK_REPORT=$(BAD_DIR)/clock_axi_late.rpt \
  THREADS=$(CHECKS_THREADS) $(OPENROAD) scripts/clock_report.tcl

# the final stage's diode check (flow/macro_diodes.tcl) on the placed
# database, which has no diodes at the SRAMs' edges
$(BAD_DIR)/macro_diodes.tcl: $(FLOW_DIR)/macro_diodes.tcl
	@mkdir -p $(@D)
	printf '%s\n' 'source $$::env(FLOW_DIR)/views.tcl' 'read_db $(PLACE_DB)' 'source $(FLOW_DIR)/macro_diodes.tcl' \
	  'set misses [macro_diode_misses]' 'if {[llength $$misses] > 0} {utl::error FLW 132 "[llength $$misses] pins without their diode"}' \
	  'puts "no miss"' > $@

MACRO_DIODES_BAD_RUN = MACRO_DIODE_REACH=$(MACRO_DIODE_REACH) $(OPENROAD) $(BAD_DIR)/macro_diodes.tcl

check_bad_inputs: $(BAD_DIR)/macro_diodes.tcl $(BAD_DIR)/scan_order.v $(BAD_DIR)/scan_open.v $(BAD_DIR)/utilization.odb \
    $(BAD_DIR)/power_gates_open.v $(UTILIZATION_START_DB) $(POWER_DB) $(PLACE_DB) $(BAD_DIR)/clock_axi_late.sdc $(STAGE_DB)
	$(call expect_failure,scan_order,$(SCAN_ORDER_RUN),^SCAN_SHIFT MISMATCH chain)
	$(call expect_failure,scan_open,$(SCAN_OPEN_RUN),^SCAN_SHIFT MISMATCH scan_out)
	$(call expect_failure,reset_x,$(RESET_X_BAD_RUN),^RESET_X X s_axi_bvalid)
	$(call expect_failure,utilization,$(UTILIZATION_BAD_RUN),^UTILIZATION FAIL the final database has)
	$(call expect_failure,power_ratio,$(POWER_BAD_RUN),^POWER_RATIO FAIL ratio)
	$(call expect_failure,clock_report,$(CLOCK_BAD_RUN),FLW-0083)
	$(call expect_failure,clock_crossing,$(CLOCK_LATE_RUN),^CLOCK_REPORT FAIL clk_axi against clk_core)
	$(call expect_failure,macro_diodes,$(MACRO_DIODES_BAD_RUN),FLW-0132)

# Antenna ratios on the final GDS with the metal and gates inside the SRAMs
# (scripts/antenna_gds/run.sh), and the check on its test layouts
# (tests/cases/antenna_gds/make_cases.py). Each layout that must fail is
# paired with the rule that its gate's summary line must name, so that a
# failure for another reason is caught.
.PHONY: antenna_gds antenna_cases
ANTENNA_GDS ?= $(FINAL_GDS)
ANTENNA_CASES := $(CHECKS_DIR)/antenna_cases
ANTENNA_FAILING := long:Ant.b_Metal2 upper:Ant.b_Metal4 vias:Ant.d_Via2

ANTENNA_DB ?= $(FINAL_DB)

# on a failure, the cells that hold the gates, named from the database
antenna_gds: $(ANTENNA_GDS)
	THREADS=$(CHECKS_THREADS) scripts/antenna_gds/run.sh $(ANTENNA_GDS) $(DESIGN) $(CHECKS_DIR)/antenna_gds; status=$$?; \
	if grep -q 'gate in' $(CHECKS_DIR)/antenna_gds/antenna.txt 2>/dev/null; then \
	  LOCATE_DB=$(ANTENNA_DB) SUMMARY=$(CHECKS_DIR)/antenna_gds/antenna.txt LOCATED=$(CHECKS_DIR)/antenna_gds/cells.txt \
	    $(OPENROAD) scripts/antenna_gds/locate.tcl > $(CHECKS_DIR)/antenna_gds/locate.log 2>&1 && \
	  head -20 $(CHECKS_DIR)/antenna_gds/cells.txt; \
	fi; exit $$status

antenna_cases:
	@rm -rf $(ANTENNA_CASES) && mkdir -p $(ANTENNA_CASES)
	klayout -b -r tests/cases/antenna_gds/make_cases.py -rd folder=$(ANTENNA_CASES)
	@for pair in $(ANTENNA_FAILING); do \
	  name=$${pair%%:*} rule=$${pair#*:}; \
	  if THREADS=2 scripts/antenna_gds/run.sh $(ANTENNA_CASES)/$$name.gds TOP $(ANTENNA_CASES)/$$name > $(ANTENNA_CASES)/$$name.log 2>&1; then \
	    cat $(ANTENNA_CASES)/$$name.log; echo "antenna_cases: the check passed $$name.gds"; exit 1; \
	  fi; \
	  grep -q '^ANTENNA_GDS FAIL 1 gates over' $(ANTENNA_CASES)/$$name.log && \
	    grep "^gate in TOP at .* on $$rule, ratio" $(ANTENNA_CASES)/$$name/antenna.txt || \
	    { cat $(ANTENNA_CASES)/$$name.log; echo "antenna_cases: $$name.gds failed for another reason"; exit 1; }; \
	  echo "antenna_cases: $$name.gds fails as it must"; \
	done
	@for name in short diode; do \
	  THREADS=2 scripts/antenna_gds/run.sh $(ANTENNA_CASES)/$$name.gds TOP $(ANTENNA_CASES)/$$name > $(ANTENNA_CASES)/$$name.log 2>&1 || \
	    { cat $(ANTENNA_CASES)/$$name.log; echo "antenna_cases: $$name.gds failed"; exit 1; }; \
	  echo "antenna_cases: $$name.gds passes"; \
	done
