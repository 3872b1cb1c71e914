# Shift mode on the routed database, ahead of the func ECO
#
# The tree stage balances scan_clk at the three clock roots and repairs hold
# with the shift constraints, both on placement estimates, which put
# clk_adc's mean arrival in shift at 3.05 ns against clk_core's 3.01 ns on
# R12. Extracted, R12's were 1.62 ns at u_fifo's clk_adc flops against
# 2.66 ns at their synchronizers on the bank tree, and shift hold was
# -0.461 ns. This session balances the scan legs again on the extracted
# routes, then repairs hold with the shift constraints. The scan legs, the
# scan data pins and the synchronizers' first stages are not timed in func
# (scan_mode and scan_en low, asynchronous crossings), so the added cells
# cost func nothing. They go into free sites with every other cell held
# where it is, and the nets that they change lose their wires, for the func
# ECO rounds that follow to route.
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/clock_procs.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
read_db $::env(BUILD)/route/$::env(DESIGN).odb
design_settings
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set out $::env(BUILD)/eco/$::env(DESIGN)_shift.odb
if {!$::env(ECO_REPAIR)} {
  write_db $out
  exit
}

extract_apart $::env(BUILD)/route/$::env(DESIGN).odb $::env(BUILD)/eco/shift.spef
set report [open $::env(BUILD)/eco/shift.rpt w]
puts $report "shift hold wns before [sta::format_time [sta::worst_slack_cmd min] 3] ns"
report_checks -path_delay min -group_path_count 5 > $::env(BUILD)/eco/shift_hold_before.rpt

set block [ord::get_db_block]
remove_fillers
# The new cells' nets need global routes of their own: the router routes
# only nets with one, and leaves a net without one open (R13: 50 opens at
# sign-off's LVS, one for each cell added here).
global_route -start_incremental
set masters [cell_masters]
set signatures [net_signatures]

# scan legs of the clk_adc and clk_axi muxes, as in the tree stage; the new
# stages' nets have no wires yet, so their delay reads a little short
set roots [dict create]
foreach clock {core axi adc} {
  dict set roots $clock [tree_sinks [get_full_name [get_nets -of_objects [get_pins u_cmux_$clock.u_mux/X]]]]
}
for {set round 1} {$round <= $::env(BALANCE_ROUNDS)} {incr round} {
  set core_mean [mean_arrival [dict get $roots core]]
  set added 0
  foreach clock {axi adc} {
    set mean [mean_arrival [dict get $roots $clock]]
    set count [expr {int(floor(($core_mean - $mean) / $::env(BALANCE_STAGE_NS)))}]
    puts $report [format "round %d clk_%s mean %.3f ns against clk_core %.3f ns, %d stages" $round $clock \
      $mean $core_mean $count]
    if {$count > 0} {
      add_stages u_cmux_$clock.u_mux/A1 $count
      incr added $count
    }
  }
  if {$added == 0} {
    break
  }
}
puts $report "shift hold wns after the scan legs [sta::format_time [sta::worst_slack_cmd min] 3] ns"

repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -repair_tns 100

# only the new cells move
set locked [lock_unchanged $masters]
detailed_placement
unlock $locked
set changed [clear_changed_wires $signatures]
global_route -end_incremental
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
check_guides
set violations [check_placement -verbose -report_file_name $::env(BUILD)/eco/check_placement_shift.rpt]
if {$violations > 0} {
  utl::error FLW 98 "$violations placement violations after the shift hold repair"
}
global_connect
puts $report "cells added $added"
puts $report "nets to route again [llength $changed]"
puts $report "shift hold wns after [sta::format_time [sta::worst_slack_cmd min] 3] ns (new nets without wires)"
close $report
write_db $out
