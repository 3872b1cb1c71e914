# Global route, repair on its parasitics, antenna repair
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/report.tcl
read_db $::env(BUILD)/cts/$::env(DESIGN).odb
design_settings
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# a buffer at a channel's mouth for each net that would cross an SRAM
source $::env(FLOW_DIR)/channel_split.tcl
channel_split $::env(BUILD)/grt/channels.rpt

# a diode beside each pin at an SRAM's edge (flow/macro_diodes.tcl)
source $::env(FLOW_DIR)/macro_diodes.tcl
macro_diodes $::env(ANTENNA_CELL)
detailed_placement
lock_macro_diodes

# Metal2 carries the cells' pin access and Metal3 most short hops, so they
# keep more room for detailed routing than the layers above.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)

set congestion [expr {$::env(GRT_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
global_route -congestion_report_file $::env(BUILD)/grt/congestion.rpt -congestion_iterations $::env(GRT_ITERATIONS) \
  -verbose {*}$congestion

# Repair on the global routes' parasitics, unless GRT_REPAIR is 0, which
# takes the routes as they are.
if {$::env(GRT_REPAIR)} {
  # Repair stops on a net whose load it may not touch, so the channel
  # buffers are free from here. repair_design and hold repair only add and
  # size buffers, and setup repair works without removing any, which keeps
  # them. Hold repair sees the shift paths too, with the scan enable released.
  foreach buffer $::channel_buffers {
    unset_dont_touch $buffer
  }
  estimate_parasitics -global_routing
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(BUILD)/grt/congestion_repair.rpt {*}$congestion

  estimate_parasitics -global_routing
  repair_timing -setup -sequence $::env(GRT_SETUP_MOVES) -skip_last_gasp -repair_tns $::env(REPAIR_TNS) \
    -max_iterations $::env(GRT_REPAIR_ITERATIONS)
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -repair_tns 100
  set_case_analysis 0 [get_ports scan_en]
  global_route -start_incremental
  # diodes for the SRAM pins on nets that the repair split
  macro_diodes $::env(ANTENNA_CELL)
  detailed_placement
  lock_macro_diodes
  global_route -end_incremental -congestion_report_file $::env(BUILD)/grt/congestion_timing.rpt {*}$congestion
}

# With overflow left, the router's incremental pass after each round of
# diodes searched the congested nets for over half an hour (R7), so
# ANTENNA_ITERATIONS 0 leaves antenna repair out of such a run.
if {$::env(ANTENNA_ITERATIONS) > 0} {
  repair_antennas $::env(ANTENNA_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
}
check_placement
global_connect
set misses [macro_diode_misses]
utl::info FLW 133 "[llength [macro_diode_pins]] pins at the SRAMs' edges, farthest diode [format %.1f $::macro_diode_worst] um"
if {[llength $misses] > 0} {
  utl::error FLW 132 "[llength $misses] pins at the SRAMs' edges without their diode within reach (first: [lrange $misses 0 4])"
}

write_db $::env(BUILD)/grt/$::env(DESIGN).odb
report_stage grt -global_routing
