# Implementation flow of brx_slice, one database per stage
include flow/settings.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export DESIGN CHANNELS DESIGN_JSON SDC SHIFT_SDC BUILD FLOW_DIR THREADS PLATFORM_DIR
export RC_SCALE_SLOW RC_SCALE_FAST CLOCK_LAYERS EXTRACTION_RULES TECH_LEF CELL_LEF SLOW_LIB FAST_LIB SRAM_LEFS SRAM_SLOW_LIBS SRAM_FAST_LIBS SITE DONT_USE SIGNAL_LAYERS
export CLOCK_PERIOD_PS ABC_SCRIPT ABC_DRIVER ABC_LOAD_FF UNIT UNIT_THREADS
export CORE_UTILIZATION CORE_ASPECT DIE_WIDTH DIE_HEIGHT CORE_MARGIN MACRO_HALO RING_CHANNEL COEF_CHANNEL TAPS_CHANNEL
export SOUTH_PIN_REACH PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
export RAIL_WIDTH STRAP5_WIDTH STRAP5_ROWS TOP1_WIDTH TOP1_PITCH SRAM_STRAP5_WIDTH SRAM_STRAP5_PITCH SRAM_MASTERS
export PLACE_DENSITY PLACE_TIMING_DRIVEN SETUP_REPAIR_MOVES SETUP_REPAIR_TNS SCAN_CHAINS SCAN_BALANCE SCAN_COLUMN LOCKUP_CELL OPEN_ROW_DEPTH PORT_BUFFER WORST_PATHS IMAGE_RESOLUTION
export TRUNK_CELL TRUNK_SPACING TRUNK_LAYERS HUB_PITCH CTS_LEVELS CTS_FANOUT CTS_TREE_CELL CTS_LEAF_CELL CTS_BRANCH_SPACING CTS_LEAF_REACH CTS_ROOT_BUF CTS_BUF_LIST CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE
export BALANCE_CELL BALANCE_STAGE_NS BALANCE_ROUNDS BALANCE_MAX_STAGES CTS_REPAIR_TNS CTS_REPAIR_ITERATIONS HOLD_MARGIN
export CHANNEL_BUFFER GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 GRT_ADJUST_UPPER GRT_ALLOW_CONGESTION GRT_ITERATIONS GRT_REPAIR GRT_REPAIR_ITERATIONS REPAIR_TNS GRT_SETUP_MOVES ANTENNA_CELL ANTENNA_ITERATIONS ANTENNA_MARGIN FILL_CELLS DRT_END_ITER
export EXTRACTION_RULES GDS_FILES ECO_REPAIR ECO_REPAIR_ITERATIONS ECO_SETUP_MARGIN ECO_ROUTE_TRIES ECO_SLEW_MARGIN ECO_CAP_MARGIN REPAIR_TNS MEND_ROUNDS MACRO_DIODE_REACH DRV_BUFFER

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC_FILES = $(SDC) $(wildcard $(dir $(SDC))*.tcl)
OPENROAD := openroad -no_init -no_splash -exit

SYNTH_VARS := DESIGN CHANNELS SLOW_LIB SRAM_SLOW_LIBS DONT_USE CLOCK_PERIOD_PS ABC_SCRIPT ABC_DRIVER ABC_LOAD_FF
VIEW_VARS := RC_SCALE_SLOW RC_SCALE_FAST CLOCK_LAYERS TECH_LEF CELL_LEF SLOW_LIB FAST_LIB SRAM_LEFS SRAM_SLOW_LIBS SRAM_FAST_LIBS SITE DONT_USE SIGNAL_LAYERS
FLOORPLAN_VARS := $(VIEW_VARS) DIE_WIDTH DIE_HEIGHT CORE_MARGIN MACRO_HALO RING_CHANNEL COEF_CHANNEL \
  TAPS_CHANNEL SOUTH_PIN_REACH PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
PDN_VARS := $(VIEW_VARS) RAIL_WIDTH STRAP5_WIDTH STRAP5_ROWS TOP1_WIDTH TOP1_PITCH SRAM_STRAP5_WIDTH SRAM_STRAP5_PITCH SRAM_MASTERS MACRO_HALO
PLACE_VARS := $(VIEW_VARS) MACRO_HALO PLACE_DENSITY PLACE_TIMING_DRIVEN SETUP_REPAIR_MOVES SETUP_REPAIR_TNS SCAN_CHAINS SCAN_BALANCE SCAN_COLUMN LOCKUP_CELL \
  OPEN_ROW_DEPTH PORT_BUFFER
CTS_VARS := $(VIEW_VARS) MACRO_HALO TRUNK_CELL TRUNK_SPACING TRUNK_LAYERS HUB_PITCH CTS_LEVELS CTS_FANOUT CTS_TREE_CELL CTS_LEAF_CELL CTS_BRANCH_SPACING CTS_LEAF_REACH CTS_ROOT_BUF CTS_BUF_LIST CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
  CTS_BUF_DISTANCE BALANCE_CELL BALANCE_STAGE_NS BALANCE_ROUNDS BALANCE_MAX_STAGES SETUP_REPAIR_MOVES CTS_REPAIR_TNS CTS_REPAIR_ITERATIONS HOLD_MARGIN
GRT_VARS := $(VIEW_VARS) MACRO_HALO CHANNEL_BUFFER GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 GRT_ADJUST_UPPER GRT_ALLOW_CONGESTION GRT_ITERATIONS GRT_REPAIR GRT_REPAIR_ITERATIONS REPAIR_TNS GRT_SETUP_MOVES ANTENNA_CELL ANTENNA_ITERATIONS ANTENNA_MARGIN \
  SETUP_REPAIR_MOVES HOLD_MARGIN MACRO_DIODE_REACH
ROUTE_VARS := $(VIEW_VARS) FILL_CELLS DRT_END_ITER
ECO_VARS := $(VIEW_VARS) SHIFT_SDC BALANCE_CELL BALANCE_STAGE_NS BALANCE_ROUNDS BALANCE_MAX_STAGES EXTRACTION_RULES ECO_REPAIR ECO_REPAIR_ITERATIONS ECO_SETUP_MARGIN ECO_ROUTE_TRIES ECO_SLEW_MARGIN ECO_CAP_MARGIN REPAIR_TNS SETUP_REPAIR_MOVES HOLD_MARGIN FILL_CELLS DRT_END_ITER \
  ANTENNA_CELL ANTENNA_ITERATIONS ANTENNA_MARGIN MACRO_DIODE_REACH
DRV_VARS := $(VIEW_VARS) EXTRACTION_RULES ECO_ROUTE_TRIES FILL_CELLS DRT_END_ITER ANTENNA_CELL ANTENNA_ITERATIONS ANTENNA_MARGIN MACRO_DIODE_REACH DRV_BUFFER
MEND_VARS := $(VIEW_VARS) EXTRACTION_RULES ECO_ROUTE_TRIES MEND_ROUNDS FILL_CELLS DRT_END_ITER ANTENNA_CELL ANTENNA_ITERATIONS ANTENNA_MARGIN
FINAL_VARS := $(VIEW_VARS) EXTRACTION_RULES WORST_PATHS IMAGE_RESOLUTION MACRO_HALO MACRO_DIODE_REACH

# A stage's stamp is rewritten only when the content of its inputs or the
# values of its settings change, so that a fresh checkout, whose files all
# carry new dates, rebuilds nothing that is current.
define stamp
	@mkdir -p $(@D)
	@{ $(foreach var,$(2),echo '$(var)=$($(var))';) sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN_DB := $(BUILD)/floorplan/$(DESIGN).odb
PDN_DB := $(BUILD)/pdn/$(DESIGN).odb
GLOBAL_DB := $(BUILD)/place/$(DESIGN)_global.odb
PLACE_DB := $(BUILD)/place/$(DESIGN).odb
CTS_DB := $(BUILD)/cts/$(DESIGN).odb
GRT_DB := $(BUILD)/grt/$(DESIGN).odb
ROUTE_DB := $(BUILD)/route/$(DESIGN).odb
ECO_DB := $(BUILD)/eco/$(DESIGN).odb
DRV_DB := $(BUILD)/drv/$(DESIGN).odb
MEND_DB := $(BUILD)/mend/$(DESIGN).odb
FINAL_DB := $(BUILD)/final/$(DESIGN).odb
FINAL_GDS := $(BUILD)/final/$(DESIGN).gds

.PHONY: synth floorplan pdn global_place place cts grt route eco drv mend final gds check_placed FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
global_place: $(GLOBAL_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
grt: $(GRT_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
drv: $(DRV_DB)
mend: $(MEND_DB)
final: $(FINAL_DB)
gds: $(FINAL_GDS)

# The design description's bench list does not reach synthesis, so the stamp
# takes its file list rather than the whole file.
$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(FLOW_DIR)/synth.tcl $(ABC_SCRIPT),$(SYNTH_VARS) RTL_FILES)

$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha
	TMPDIR=/tmp yosys -c $(FLOW_DIR)/synth.tcl > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@cat $(BUILD)/synth/summary.rpt

$(BUILD)/floorplan/inputs.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(SDC_FILES) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/channels.tcl $(FLOW_DIR)/channel_attach.tcl,$(FLOORPLAN_VARS))

$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.sha
	$(OPENROAD) $(FLOW_DIR)/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan/floorplan.log
	@cat $(BUILD)/floorplan/outline.rpt

$(BUILD)/pdn/inputs.sha: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/pdn.tcl,$(PDN_VARS))

$(PDN_DB): $(BUILD)/pdn/inputs.sha
	$(OPENROAD) $(FLOW_DIR)/pdn.tcl 2>&1 | tee $(BUILD)/pdn/pdn.log

$(BUILD)/place/global.sha: $(PDN_DB) FORCE
	$(call stamp,$(PDN_DB) $(SDC_FILES) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/channels.tcl $(FLOW_DIR)/channel_attach.tcl,$(PLACE_VARS))

$(GLOBAL_DB): $(BUILD)/place/global.sha
	THREADS=$(PLACE_THREADS) $(OPENROAD) $(FLOW_DIR)/global_place.tcl 2>&1 | tee $(BUILD)/place/global_place.log

$(BUILD)/place/inputs.sha: $(GLOBAL_DB) FORCE
	$(call stamp,$(GLOBAL_DB) $(SDC_FILES) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/place.tcl $(FLOW_DIR)/port_buffers.tcl $(FLOW_DIR)/report.tcl,$(PLACE_VARS) WORST_PATHS IMAGE_RESOLUTION)

$(PLACE_DB): $(BUILD)/place/inputs.sha
	THREADS=$(PLACE_THREADS) QT_QPA_PLATFORM=offscreen $(OPENROAD) $(FLOW_DIR)/place.tcl 2>&1 | tee $(BUILD)/place/place.log
	@head -3 $(BUILD)/place/timing.rpt

$(BUILD)/cts/inputs.sha: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) $(SDC_FILES) $(SHIFT_SDC) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/trunk.tcl \
	  $(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/channels.tcl $(FLOW_DIR)/clock_procs.tcl $(FLOW_DIR)/balance.tcl $(FLOW_DIR)/shift_hold.tcl $(FLOW_DIR)/report.tcl,$(CTS_VARS) SHIFT_SDC)

$(CTS_DB): $(BUILD)/cts/inputs.sha
	THREADS=$(PLACE_THREADS) $(OPENROAD) $(FLOW_DIR)/cts.tcl 2>&1 | tee $(BUILD)/cts/cts.log
	THREADS=$(PLACE_THREADS) $(OPENROAD) $(FLOW_DIR)/shift_hold.tcl 2>&1 | tee $(BUILD)/cts/shift.log
	@cat $(BUILD)/cts/tree.rpt $(BUILD)/cts/shift.rpt
	@head -3 $(BUILD)/cts/timing.rpt

$(BUILD)/grt/inputs.sha: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(SDC_FILES) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/grt.tcl $(FLOW_DIR)/macro_diodes.tcl $(FLOW_DIR)/channel_split.tcl $(FLOW_DIR)/channels.tcl $(FLOW_DIR)/report.tcl,$(GRT_VARS))

$(GRT_DB): $(BUILD)/grt/inputs.sha
	THREADS=$(PLACE_THREADS) $(OPENROAD) $(FLOW_DIR)/grt.tcl 2>&1 | tee $(BUILD)/grt/grt.log
	@head -3 $(BUILD)/grt/timing.rpt

$(BUILD)/route/inputs.sha: $(GRT_DB) FORCE
	$(call stamp,$(GRT_DB) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/route.tcl,$(ROUTE_VARS))

$(ROUTE_DB): $(BUILD)/route/inputs.sha
	THREADS=$(ROUTE_THREADS) $(OPENROAD) $(FLOW_DIR)/route.tcl 2>&1 | tee $(BUILD)/route/route.log

$(BUILD)/eco/inputs.sha: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) $(SDC_FILES) $(SHIFT_SDC) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/eco_shift.tcl $(FLOW_DIR)/clock_procs.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/macro_diodes.tcl $(FLOW_DIR)/eco_procs.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/antenna_repair.tcl $(FLOW_DIR)/report.tcl,$(ECO_VARS))

# the shift session, then two ECO rounds
$(ECO_DB): $(BUILD)/eco/inputs.sha
	THREADS=$(PLACE_THREADS) $(OPENROAD) $(FLOW_DIR)/eco_shift.tcl 2>&1 | tee $(BUILD)/eco/eco_shift.log
	ECO_IN=$(BUILD)/eco/$(DESIGN)_shift.odb ECO_OUT=$(BUILD)/eco/$(DESIGN)_round1.odb ECO_STAGE=eco/round1 \
	  THREADS=$(ROUTE_THREADS) $(OPENROAD) $(FLOW_DIR)/eco.tcl 2>&1 | tee $(BUILD)/eco/round1.log
	ECO_IN=$(BUILD)/eco/$(DESIGN)_round1.odb ECO_OUT=$(ECO_DB) ECO_STAGE=eco/round2 \
	  THREADS=$(ROUTE_THREADS) $(OPENROAD) $(FLOW_DIR)/eco.tcl 2>&1 | tee $(BUILD)/eco/round2.log
	@cat $(BUILD)/eco/shift.rpt $(BUILD)/eco/round1/round.rpt $(BUILD)/eco/round2/round.rpt

# a buffer after each driver over a slew or capacitance limit
$(BUILD)/drv/inputs.sha: $(ECO_DB) FORCE
	$(call stamp,$(ECO_DB) $(SDC_FILES) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/drv.tcl $(FLOW_DIR)/drv_check.tcl $(FLOW_DIR)/macro_diodes.tcl $(FLOW_DIR)/eco_procs.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/antenna_repair.tcl,$(DRV_VARS))

$(DRV_DB): $(BUILD)/drv/inputs.sha
	THREADS=$(ROUTE_THREADS) $(OPENROAD) $(FLOW_DIR)/drv.tcl 2>&1 | tee $(BUILD)/drv/drv.log
	@cat $(BUILD)/drv/drv.rpt

# open nets and close via cuts routed again
$(BUILD)/mend/inputs.sha: $(DRV_DB) FORCE
	$(call stamp,$(DRV_DB) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/mend.tcl $(FLOW_DIR)/mend_check.tcl $(FLOW_DIR)/annotation.tcl $(FLOW_DIR)/close_cuts.py $(FLOW_DIR)/eco_procs.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/antenna_repair.tcl,$(MEND_VARS))

$(MEND_DB): $(BUILD)/mend/inputs.sha
	THREADS=$(ROUTE_THREADS) $(OPENROAD) $(FLOW_DIR)/mend.tcl 2>&1 | tee $(BUILD)/mend/mend.log
	@cat $(BUILD)/mend/mend.rpt

$(BUILD)/final/inputs.sha: $(MEND_DB) FORCE
	$(call stamp,$(MEND_DB) $(SDC_FILES) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/final.tcl $(FLOW_DIR)/macro_diodes.tcl $(FLOW_DIR)/annotation.tcl $(FLOW_DIR)/pin_stubs.tcl $(FLOW_DIR)/report.tcl,$(FINAL_VARS))

$(FINAL_DB): $(BUILD)/final/inputs.sha
	THREADS=$(PLACE_THREADS) QT_QPA_PLATFORM=offscreen $(OPENROAD) $(FLOW_DIR)/final.tcl 2>&1 | tee $(BUILD)/final/final.log
	@head -3 $(BUILD)/final/timing.rpt

# The layer map's LEF paths count from the DEF's folder, so the technology
# file is written beside the DEF.
$(FINAL_GDS): $(FINAL_DB) $(FLOW_DIR)/gds.sh
	bash $(FLOW_DIR)/gds.sh 2>&1 | tee $(BUILD)/final/gds.log

CHECK_DB ?= $(GLOBAL_DB)
export CHECK_DB

check_placed: $(CHECK_DB)
	$(OPENROAD) scripts/check_placed.tcl 2>&1 | tee $(BUILD)/place/check_placed.log

FORCE:

# project checks beside the sign-off command
include $(FLOW_DIR)/checks.mk

.PHONY: clock_report
clock_report: $(STAGE_DB)
	@mkdir -p $(CHECKS_DIR)
	CLOCK_DB=$(STAGE_DB) CLOCK_REPORT=$(CHECKS_DIR)/clock.rpt THREADS=$(CHECKS_THREADS) \
	  $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(CHECKS_DIR)/clock_report.log

# one unit alone: make unit UNIT=pfb_bank BUILD=build/NAME
.PHONY: unit
unit:
	@mkdir -p $(BUILD)/unit/$(UNIT)
	TMPDIR=/tmp yosys -c $(FLOW_DIR)/unit_synth.tcl > $(BUILD)/unit/$(UNIT)/synth.log 2>&1 || { tail -20 $(BUILD)/unit/$(UNIT)/synth.log; exit 1; }
	THREADS=$(UNIT_THREADS) $(OPENROAD) $(FLOW_DIR)/unit_place.tcl > $(BUILD)/unit/$(UNIT)/place.log 2>&1 || { tail -20 $(BUILD)/unit/$(UNIT)/place.log; exit 1; }
	@head -2 $(BUILD)/unit/$(UNIT)/timing.rpt

# the exported settings, for running one stage's script by hand
.PHONY: print-env
print-env:
	@env | grep -E '^[A-Z][A-Z0-9_]*=' | sed "s/^\([^=]*\)=\(.*\)/export \1='\2'/"

# cells of each unit, from a synthesis that keeps the hierarchy
.PHONY: unit_sizes
unit_sizes:
	@mkdir -p $(BUILD)/synth
	TMPDIR=/tmp yosys -c $(FLOW_DIR)/unit_sizes.tcl > $(BUILD)/synth/unit_sizes.log 2>&1 || { tail -20 $(BUILD)/synth/unit_sizes.log; exit 1; }
	@cat $(BUILD)/synth/units.rpt
