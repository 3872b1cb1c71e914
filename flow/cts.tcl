# Clock trunk, regional trees and repair after the tree
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/report.tcl
read_db $::env(BUILD)/place/$::env(DESIGN).odb
design_settings
read_constraints $::env(SDC)

source $::env(FLOW_DIR)/trunk.tcl

# regional trees, the ungated tree and clk_axi's, by plan: every tree gets
# as many repeaters on its level-one branches as the longest branch needs
source $::env(FLOW_DIR)/clock_tree.tcl
set tree_report [open $::env(BUILD)/cts/tree.rpt w]
set tree_nets [dict create free $free_net axi $axi_tap_net]
dict for {region tap} $taps {
  dict set tree_nets [string map {u_cg_ ""} $region] [lindex $tap 1]
}
set longest 0.0
dict for {region net} $tree_nets {
  dict set plans $region [plan_tree $net]
  set longest [expr {max($longest, [longest_branch [dict get $plans $region] {*}[dict get $tap_locations $region]])}]
}
set stages [expr {max(int(ceil($longest / $::env(CTS_BRANCH_SPACING))) - 1, 0)}]
puts $tree_report [format "longest level-one branch %.0f um, %d repeaters on every level-one branch" $longest $stages]
set ::trunk_like_nets {}
dict for {region net} $tree_nets {
  lassign [build_tree $region $net [dict get $plans $region] [dict get $tap_locations $region] $stages] \
    count fanouts cells strays
  puts $tree_report [format "%-5s %5d sinks, fanout by level %s, %d buffers, %d far sinks and SRAM clock pins moved to %d leaves of their own" \
    $region $count $fanouts $cells {*}$strays]
}
foreach net [concat [dict values $tree_nets] $::trunk_like_nets] {
  assign_ndr -ndr trunk -net $net
}

# clk_adc keeps the tree builder's tree, which meets its targets
clock_tree_synthesis -clk_nets [get_full_name [get_nets -of_objects [get_pins u_cmux_adc.u_mux/X]]] \
  -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -apply_ndr none
limit_tree_fanout [get_full_name [get_nets -of_objects [get_pins u_cmux_adc.u_mux/X]]]
detailed_placement
write_db $::env(BUILD)/cts/$::env(DESIGN)_tree.odb

# Constraints again with the tree built, so that the port budgets count from
# the real mean arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_procs.tcl
dict set tree_nets adc [get_full_name [get_nets -of_objects [get_pins u_cmux_adc.u_mux/X]]]
report_tree_arrivals $tree_report placed $tree_nets
source $::env(FLOW_DIR)/balance.tcl
report_tree_arrivals $tree_report balanced $tree_nets
close $tree_report

# repair with the scan enable released, as in placement
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -sequence $::env(SETUP_REPAIR_MOVES) -skip_last_gasp -repair_tns $::env(CTS_REPAIR_TNS) \
  -max_iterations $::env(CTS_REPAIR_ITERATIONS)
# Hold repair sees the shift paths too, with the scan enable released. The
# shift mode's own constraints follow in a session of their own.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -repair_tns 100
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
set violations [check_placement -verbose -report_file_name $::env(BUILD)/cts/check_placement.rpt]
if {$violations > 0} {
  utl::error FLW 41 "$violations placement violations, see $::env(BUILD)/cts/check_placement.rpt"
}
global_connect

write_db $::env(BUILD)/cts/$::env(DESIGN)_func.odb
report_stage cts
report_checks -path_delay min -group_path_count 10 > $::env(BUILD)/cts/hold.rpt
