# One ECO round on the routed database: repair on extracted wires, then
# route only the nets that the repair changed
#
# ECO_IN and ECO_OUT name the round's databases, ECO_STAGE its folder under
# the build. The first round reads the shift session's database
# (flow/eco_shift.tcl), the second the first's, so that the second repairs
# what the first's routing cost. Up to R17 a round routed every wire again
# from the global routes, 65 minutes a route, and timing moved in that
# route: hold on taps_wdata[188] to the u_taps2 SRAM's A_DIN[60] went from
# +0.032 ns at repair to -0.118 ns at sign-off. Only the changed nets are
# routed now, and every other wire keeps the delay that the repair saw.
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl
read_db $::env(ECO_IN)
design_settings
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out $::env(BUILD)/$::env(ECO_STAGE)
file mkdir $out
if {!$::env(ECO_REPAIR)} {
  write_db $::env(ECO_OUT)
  exit
}

# The extracted wires of the round's input. Nets without wires (the shift
# session's changes) read as wireless until the repair estimates them: with
# placement estimates loaded beside the SPEF, repair_design stops on
# EST-0104 (inconsistent parasitics state).
remove_fillers
extract_apart $::env(ECO_IN) $out/before.spef
file mkdir $out/before
report_stage $::env(ECO_STAGE)/before -extracted
set summary [open $out/round.rpt w]
foreach corner {slow fast} {
  puts $summary [format "before %s: worst setup %.3f ns, worst hold %.3f ns" $corner \
    [worst_slack $corner max] [worst_slack $corner min]]
}

# Diodes on the nets over the antenna ratio first, so that one detailed
# route serves them and the repair below. Each antenna round routes from
# the router's first pass over the whole block (about 25 minutes in R14).
set masters [cell_masters]
set signatures [net_signatures]
set antenna_nets [check_antennas -report_file $out/antenna_input.rpt]
puts $summary "nets over the antenna ratio in the input $antenna_nets"
if {$antenna_nets > 0} {
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
}

global_route -start_incremental

# slew, capacitance and fanout, then setup and hold, with the scan enable
# released as in the earlier stages
# The margins keep room for the antenna diodes that follow: at no margin,
# R14 came out of the route with slew 20% over the limit at three SRAM
# inputs (u_taps2.u_macro/A_MEN 0.717 ns against 0.595), 2% over at two
# a221oi_1 outputs, and 8% over the capacitance limit at one flop's output
# (coef_addr[1]_reg/Q, 324 fF against 300), which sign-off's electrical
# check rejects.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -sequence $::env(SETUP_REPAIR_MOVES) -skip_last_gasp -repair_tns $::env(REPAIR_TNS) \
  -setup_margin $::env(ECO_SETUP_MARGIN) -max_iterations $::env(ECO_REPAIR_ITERATIONS)
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -repair_tns 100
set_case_analysis 0 [get_ports scan_en]
# diodes for the SRAM pins on nets that the repair split
# (flow/macro_diodes.tcl)
macro_diodes $::env(ANTENNA_CELL)

# only new and resized cells move
set locked [lock_unchanged $masters]
detailed_placement
unlock $locked
lock_macro_diodes
set changed [clear_changed_wires $signatures]
set neighbours [clear_neighbour_wires $masters]
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
puts $summary "cells added $added, nets to route again [llength $changed], and $neighbours of abutting cells"
utl::info FLW 90 "[llength $changed] nets to route again and $neighbours of abutting cells, $added cells added"

global_route -end_incremental
check_guides
set violations [check_placement -verbose -report_file_name $out/check_placement.rpt]
if {$violations > 0} {
  utl::error FLW 91 "$violations placement violations, see $out/check_placement.rpt"
}
filler_placement $::env(FILL_CELLS)
global_connect
close $summary

# Detailed route and antenna repair in processes of their own
# (flow/eco_route.tcl), from the database saved here.
write_db $out/unrouted.odb
route_apart $out/unrouted.odb $::env(ECO_OUT) $out
