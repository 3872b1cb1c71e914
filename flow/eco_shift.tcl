# Shift-mode hold on the routed database, ahead of the func ECO
#
# The tree stage balances scan_clk at the three clock roots and repairs hold
# with the shift constraints, but global route and the router move the
# arrivals again (R12: shift hold +0.028 ns after the tree, -0.461 ns at
# sign-off on u_fifo's Gray pointer synchronizers). This session repairs hold
# with the shift constraints on the extracted routes. Shift times the scan
# data pins and the synchronizers' first stages, which func does not time
# (scan_en low, asynchronous crossings), so the delay cells cost func nothing.
# The new cells go into free sites with every other cell held where it is,
# and the func ECO that follows routes the whole design again.
source $::env(FLOW_DIR)/views.tcl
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

extract_corners $::env(BUILD)/eco/shift.spef
set report [open $::env(BUILD)/eco/shift.rpt w]
puts $report "shift hold wns before [sta::format_time [sta::worst_slack_cmd min] 3] ns"
report_checks -path_delay min -group_path_count 5 > $::env(BUILD)/eco/shift_hold_before.rpt

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
remove_fillers
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -repair_tns 100

# only the new cells move
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
set violations [check_placement -verbose -report_file_name $::env(BUILD)/eco/check_placement_shift.rpt]
if {$violations > 0} {
  utl::error FLW 98 "$violations placement violations after the shift hold repair"
}
global_connect
puts $report "cells added $added"
puts $report "shift hold wns after [sta::format_time [sta::worst_slack_cmd min] 3] ns (new nets without wires)"
close $report
write_db $out
