# ECO on the routed database: repair on extracted wires, route the changes
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/report.tcl
# after the shift-mode hold repair (flow/eco_shift.tcl)
read_db $::env(BUILD)/eco/$::env(DESIGN)_shift.odb
design_settings
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
if {!$::env(ECO_REPAIR)} {
  write_db $::env(BUILD)/eco/$::env(DESIGN).odb
  exit
}

extract_corners $::env(BUILD)/eco/before.spef
file mkdir $::env(BUILD)/eco/before
report_stage eco/before -extracted

remove_fillers
global_route -start_incremental

# slew, capacitance and fanout, then setup and hold, with the scan enable
# released as in the earlier stages
# The margins keep room for the full detailed route and the antenna diodes
# that follow: at no margin, R14 came out of them with slew 20% over the limit
# at three SRAM inputs (u_taps2.u_macro/A_MEN 0.717 ns against 0.595), 2% over
# at two a221oi_1 outputs, and 8% over the capacitance limit at one flop's
# output (coef_addr[1]_reg/Q, 324 fF against 300), which sign-off's
# electrical check rejects.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -sequence $::env(SETUP_REPAIR_MOVES) -skip_last_gasp -repair_tns $::env(REPAIR_TNS) \
  -max_iterations $::env(ECO_REPAIR_ITERATIONS)
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -repair_tns 100
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Every signal wire goes, and the router starts again from the global
# routes. Kept, the old wires met the new cells in 1.4 million violations
# after the router's first pass (R11, first try), and the router stops on
# its own slanted pin connections to the SRAMs when it reads them back
# (DRT-1010).
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
utl::info FLW 90 "$touched nets to route again"

global_route -end_incremental
check_placement
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -droute_end_iter $::env(DRT_END_ITER) -output_drc $::env(BUILD)/eco/drc.rpt -verbose 1

# antenna repair on the new routes
source $::env(FLOW_DIR)/antenna_repair.tcl

write_db $::env(BUILD)/eco/$::env(DESIGN).odb
