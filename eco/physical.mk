# Release 1.1 layout: the changed cones taken from the patched synthesis into
# release 1.0's final database, one stage a database under $(ECO_BUILD).
# Release 1.0's final database, netlist and chain report are read as files
# and never named as prerequisites, so that no 1.0 stage can be rebuilt from
# here.
ECO_START_DB := $(FINAL_DB)
ECO_START_NETLIST := $(BUILD)/final/$(DESIGN).v
ECO_START_CHAINS := $(BUILD)/place/scan_chains.rpt

ECO_CHANGE := $(ECO_BUILD)/change/change.txt
ECO_PLACE_DB := $(ECO_BUILD)/place/$(DESIGN).odb
ECO_CHAINS := $(ECO_BUILD)/place/scan_chains.rpt
ECO_ROUTE_DB := $(ECO_BUILD)/eco/$(DESIGN).odb
ECO_CLOSED_DB := $(ECO_BUILD)/closure/$(DESIGN).odb
ECO_FINAL_DB := $(ECO_BUILD)/final/$(DESIGN).odb
ECO_FINAL_NETLIST := $(ECO_BUILD)/final/$(DESIGN).v
ECO_FINAL_GDS := $(ECO_BUILD)/final/$(DESIGN).gds
ECO_REPORT := $(ECO_BUILD)/final/change.rpt
ECO_CHECKS := $(ECO_BUILD)/checks

# Extraction and repair rounds of the routing stage. Setup repair at
# placement only sizes and buffers: pin swaps and buffer removal would rewire
# release 1.0's cells under their kept wires. On the routed database it only
# sizes, since rebuffering stopped with RSZ-0074 on a net whose global route
# no longer reached its pins.
ECO_ROUTE_ROUNDS := 2
# Thread counts of the ECO's stages, pinned apart from release 1.0's (8 and
# 12), since a stage repeats exactly only at a fixed count: release 1.1's
# figures come from these counts (run E8 and the release run)
ECO_PLACE_THREADS := 4
ECO_ROUTE_THREADS := 8
# Spreading of the new cells before legalization (eco/spread.tcl): bin size
# in um (four rows), the share of each bin's free room that the new cells
# may fill, rounds of shifting and drawing, and shifts a round
ECO_SPREAD_BIN := 15
ECO_SPREAD_TARGET := 0.85
ECO_SPREAD_ROUNDS := 40
ECO_SPREAD_PASSES := 8
# Release 1.0 drivers under this setup slack (ns, release 1.0's extraction)
# drive their new loads through a buffer of their own (eco/place.tcl). The
# new loads took up to 0.41 ns from a release 1.0 path in run E6.
ECO_ISOLATE_SLACK := 0.8
# A new driver with no strong size gets a buffer beside it when its net's
# half-perimeter exceeds ECO_REPEAT_HPWL um and its slack at placement is
# under ECO_REPEAT_SLACK ns (eco/place.tcl)
ECO_REPEAT_HPWL := 60
ECO_REPEAT_SLACK := 0.3
# Release 1.0 paths under this setup slack (ns) after routing get a buffer
# beside the weak driver of their longest net (eco/closure.tcl)
ECO_CLOSURE_SLACK := 0.05
ECO_SETUP_MOVES := sizeup,buffer
ECO_ROUTE_SETUP_MOVES := sizeup
# Layer room of the ECO's incremental global routes, which see release 1.0's
# wires as obstructions already
ECO_GRT_ADJUST := 0.15
# Nets held while the changed nets are routed: all of release 1.0's (all),
# its clock nets and nets with a rule (clock), or only nets with a rule
# (rule). With every net held, 2,260 changed nets still had 13,794
# violations after three passes, most of them shorts on Metal2 at new cells
# under release 1.0's wires.
ECO_HELD_SCOPE := clock
export ECO_CLOSURE_SLACK ECO_REPEAT_HPWL ECO_REPEAT_SLACK ECO_ISOLATE_SLACK ECO_SPREAD_BIN ECO_SPREAD_TARGET ECO_SPREAD_ROUNDS ECO_SPREAD_PASSES ECO_ROUTE_ROUNDS ECO_SETUP_MOVES ECO_ROUTE_SETUP_MOVES ECO_GRT_ADJUST ECO_HELD_SCOPE

ECO_PLACE_VARS := $(VIEW_VARS) CTS_LEAF_CELL CTS_LEAF_REACH ECO_GRT_ADJUST GRT_ALLOW_CONGESTION \
  ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_SETUP_MOVES REPAIR_TNS ECO_REPAIR_ITERATIONS \
  ECO_SPREAD_BIN ECO_SPREAD_TARGET ECO_SPREAD_ROUNDS ECO_SPREAD_PASSES ECO_ISOLATE_SLACK ECO_REPEAT_HPWL ECO_REPEAT_SLACK
ECO_ROUTE_VARS := $(VIEW_VARS) SHIFT_SDC ECO_GRT_ADJUST ECO_HELD_SCOPE GRT_ALLOW_CONGESTION DRT_END_ITER FILL_CELLS \
  EXTRACTION_RULES ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_REPAIR_ITERATIONS ECO_ROUTE_ROUNDS ECO_ROUTE_SETUP_MOVES REPAIR_TNS HOLD_MARGIN \
  ANTENNA_CELL ANTENNA_ITERATIONS ANTENNA_MARGIN WORST_PATHS
ECO_FINAL_VARS := $(FINAL_VARS) SHIFT_SDC

.PHONY: eco_change eco_place eco_route eco_final eco_gds eco_report eco_layout
eco_change: $(ECO_CHANGE)
eco_place: $(ECO_PLACE_DB)
eco_route: $(ECO_ROUTE_DB)
eco_final: $(ECO_FINAL_DB)
eco_gds: $(ECO_FINAL_GDS)
eco_report: $(ECO_REPORT)
eco_layout: $(ECO_FINAL_GDS) $(ECO_REPORT)

# change list
$(ECO_BUILD)/change/inputs.sha: $(ECO_SYNTH_NETLIST) FORCE
	$(call stamp,$(ECO_SYNTH_NETLIST) $(ECO_START_NETLIST) eco/registers.txt eco/change_list.py $(CELL_LEF) $(SRAM_LEFS) $(SLOW_LIB))

$(ECO_CHANGE): $(ECO_BUILD)/change/inputs.sha
	python3 eco/change_list.py --synth $(ECO_SYNTH_NETLIST) --release $(ECO_START_NETLIST) --registers eco/registers.txt \
	  --liberty $(SLOW_LIB) --lef $(CELL_LEF) $(SRAM_LEFS) --out $(@D) 2>&1 | tee $(@D)/change_list.log

# netlist change, placement and the changed nets' global routes
$(ECO_BUILD)/place/inputs.sha: $(ECO_CHANGE) FORCE
	$(call stamp,$(ECO_CHANGE) $(ECO_START_DB) $(basename $(ECO_START_DB))_slow.spef $(ECO_START_CHAINS) $(SDC_FILES) \
	  $(FLOW_DIR)/views.tcl eco/place.tcl eco/spread.tcl eco/route_procs.tcl,$(ECO_PLACE_VARS))

$(ECO_PLACE_DB) $(ECO_CHAINS) &: $(ECO_BUILD)/place/inputs.sha
	BUILD=$(ECO_BUILD) ECO_START_DB=$(ECO_START_DB) ECO_START_CHAINS=$(ECO_START_CHAINS) THREADS=$(ECO_PLACE_THREADS) \
	  $(OPENROAD) eco/place.tcl 2>&1 | tee $(ECO_BUILD)/place/place.log

# detailed route, repair and antennas in func, then shift hold
$(ECO_BUILD)/eco/inputs.sha: $(ECO_PLACE_DB) FORCE
	$(call stamp,$(ECO_PLACE_DB) $(SDC_FILES) $(SHIFT_SDC) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/report.tcl \
	  eco/route.tcl eco/shift.tcl eco/route_procs.tcl eco/route_held_procs.tcl eco/route_held.tcl eco/splice_def.py \
	  eco/load_def.tcl eco/antenna_held.tcl eco/pin_area.tcl eco/extract.tcl,$(ECO_ROUTE_VARS))

$(ECO_ROUTE_DB): $(ECO_BUILD)/eco/inputs.sha
	BUILD=$(ECO_BUILD) THREADS=$(ECO_ROUTE_THREADS) $(OPENROAD) eco/route.tcl 2>&1 | tee $(ECO_BUILD)/eco/route.log
	BUILD=$(ECO_BUILD) THREADS=$(ECO_ROUTE_THREADS) $(OPENROAD) eco/shift.tcl 2>&1 | tee $(ECO_BUILD)/eco/shift.log
	ECO_PIN_DB=$(ECO_ROUTE_DB) $(OPENROAD) eco/pin_area.tcl 2>&1 | tee $(ECO_BUILD)/eco/pin_area.log
	@cat $(ECO_BUILD)/eco/route.rpt $(ECO_BUILD)/eco/shift.rpt

# setup closure of release 1.0 paths that the routed change took under
# ECO_CLOSURE_SLACK (eco/closure.tcl)
$(ECO_BUILD)/closure/inputs.sha: $(ECO_ROUTE_DB) FORCE
	$(call stamp,$(ECO_ROUTE_DB) $(SDC_FILES) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/report.tcl eco/closure.tcl eco/route_procs.tcl \
	  eco/route_held_procs.tcl eco/route_held.tcl eco/splice_def.py eco/load_def.tcl eco/extract.tcl,$(ECO_ROUTE_VARS) ECO_CLOSURE_SLACK ECO_REPEAT_HPWL)

$(ECO_CLOSED_DB): $(ECO_BUILD)/closure/inputs.sha
	BUILD=$(ECO_BUILD) THREADS=$(ECO_ROUTE_THREADS) $(OPENROAD) eco/closure.tcl 2>&1 | tee $(ECO_BUILD)/closure/closure.log
	@cat $(ECO_BUILD)/closure/closure.rpt

# final database, netlist, SPEF and reports by the 1.0 script on the closure
# stage's database (eco/final.tcl), then timing of both modes and the
# electrical report
$(ECO_BUILD)/final/inputs.sha: $(ECO_CLOSED_DB) FORCE
	$(call stamp,$(ECO_CLOSED_DB) $(SDC_FILES) $(SHIFT_SDC) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/final.tcl $(FLOW_DIR)/report.tcl \
	  eco/final.tcl eco/reports.tcl eco/route_procs.tcl,$(ECO_FINAL_VARS))

$(ECO_FINAL_DB) $(ECO_FINAL_NETLIST) &: $(ECO_BUILD)/final/inputs.sha
	BUILD=$(ECO_BUILD) THREADS=$(ECO_PLACE_THREADS) QT_QPA_PLATFORM=offscreen $(OPENROAD) eco/final.tcl 2>&1 | tee $(ECO_BUILD)/final/final.log
	BUILD=$(ECO_BUILD) MODE=func THREADS=$(ECO_PLACE_THREADS) $(OPENROAD) eco/reports.tcl 2>&1 | tee $(ECO_BUILD)/final/reports_func.log
	BUILD=$(ECO_BUILD) MODE=shift THREADS=$(ECO_PLACE_THREADS) $(OPENROAD) eco/reports.tcl 2>&1 | tee $(ECO_BUILD)/final/reports_shift.log
	@head -5 $(ECO_BUILD)/final/timing_func.rpt $(ECO_BUILD)/final/timing_shift.rpt

$(ECO_FINAL_GDS): $(ECO_FINAL_DB) $(FLOW_DIR)/gds.sh
	BUILD=$(ECO_BUILD) bash $(FLOW_DIR)/gds.sh 2>&1 | tee $(ECO_BUILD)/final/gds.log

$(ECO_REPORT): $(ECO_FINAL_GDS) eco/change_report.tcl
	BUILD=$(ECO_BUILD) ECO_START_DB=$(ECO_START_DB) $(OPENROAD) eco/change_report.tcl 2>&1 | tee $(ECO_BUILD)/final/change_report.log

# hand-off views of the ECO's final database, by the 1.0 recipe
.PHONY: eco_views
eco_views: private VIEWS_DIR := $(ECO_BUILD)/views
eco_views: private FINAL_DB := $(ECO_FINAL_DB)
eco_views: private FINAL_GDS := $(ECO_FINAL_GDS)
eco_views: $(ECO_FINAL_DB) $(ECO_FINAL_GDS)
	$(write_views)

# Which views release 1.1 changed: release 1.0's views (make views) against
# 1.1's (make eco_views), both already written; a missing or unreadable view
# fails it
.PHONY: compare_views
compare_views:
	python3 scripts/compare_views.py $(BUILD)/views $(ECO_BUILD)/views --design $(DESIGN) --out $(ECO_BUILD)/views/compare.txt

# The [frozen] table of the ECO's sign-off configuration, from the placement
# stage's cell record: the removed release 1.0 cells by name, and the new
# flops and clock leaves that join the fe region's tree. The table is
# committed, so that a change of the ECO shows as a failing frozen check.
ECO_CLOCK_CHANGES := 'eco1_clock_leaf_*' 'u_fe.u_timing.coarse*' 'u_fe.u_timing.lower*' 'u_fe.u_timing.upper*' \
  'u_fe.u_timing.slip*' 'u_fe.u_timing.turned_*' 'u_fe.u_timing.shifted*' 'u_fe.u_timing.room_down*' 'u_fe.u_timing.stage*3*_reg' \
  'u_fe.u_timing.stage*4*_reg'

.PHONY: eco_frozen
eco_frozen: $(ECO_PLACE_DB)
	python3 eco/frozen.py --cells $(ECO_BUILD)/place/cells.txt --clock $(ECO_CLOCK_CHANGES) --out signoff/brx_slice_eco.frozen.toml

# Own checks on the ECO's final database, by the 1.0 scripts. reset_x
# simulates the RTL beside the scripts, so it runs from a tree whose rtl/
# and design description are the patched copy's.
.PHONY: eco_checks eco_scan_shift eco_reset_x eco_utilization eco_power_ratio eco_clock_report
eco_checks: eco_scan_shift eco_reset_x eco_utilization eco_power_ratio eco_clock_report

eco_scan_shift: $(ECO_FINAL_NETLIST) $(ECO_CHAINS)
	NETLIST=$(ECO_FINAL_NETLIST) CHAINS=$(ECO_CHAINS) SCAN_SHIFT_OUT=$(ECO_CHECKS)/scan_shift/good \
	  THREADS=$(CHECKS_THREADS) scripts/scan_shift/run.sh

eco_reset_x: $(ECO_DESIGN_JSON)
	@rm -rf $(ECO_CHECKS)/reset_x/root
	@mkdir -p $(ECO_CHECKS)/reset_x/root
	ln -s $(abspath scripts) $(ECO_CHECKS)/reset_x/root/scripts
	ln -s $(abspath $(ECO_SRC)/rtl) $(ECO_CHECKS)/reset_x/root/rtl
	ln -s $(abspath $(ECO_DESIGN_JSON)) $(ECO_CHECKS)/reset_x/root/design.json
	RESET_X_OUT=$(abspath $(ECO_CHECKS))/reset_x/good $(ECO_CHECKS)/reset_x/root/scripts/reset_x/run.sh good

eco_utilization: $(ECO_FINAL_DB)
	@mkdir -p $(ECO_CHECKS)/utilization
	UTILIZATION_DB=$(ECO_FINAL_DB) UTILIZATION_START_DB=$(FLOORPLAN_DB) CORE_UTILIZATION=$(CORE_UTILIZATION) \
	  $(OPENROAD) scripts/utilization.tcl 2>&1 | tee $(ECO_CHECKS)/utilization/utilization.log

eco_power_ratio: $(ECO_FINAL_NETLIST) $(ECO_FINAL_DB)
	NETLIST=$(ECO_FINAL_NETLIST) POWER_DB=$(ECO_FINAL_DB) SPEF= CLOCKS=propagated LIMIT=$(POWER_LIMIT) \
	  POWER_OUT=$(ECO_CHECKS)/power_ratio/good THREADS=$(CHECKS_THREADS) scripts/power_ratio/run.sh

eco_clock_report: $(ECO_FINAL_DB)
	@mkdir -p $(ECO_CHECKS)
	CLOCK_DB=$(ECO_FINAL_DB) CLOCK_REPORT=$(ECO_CHECKS)/clock.rpt THREADS=$(CHECKS_THREADS) \
	  $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(ECO_CHECKS)/clock_report.log
