# Pins over a slew, capacitance or fanout limit on the extracted wires of a
# saved database, for the DRV stage (flow/drv.tcl)
source $::env(FLOW_DIR)/views.tcl
read_db $::env(CHECK_DB)
design_settings
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
extract_corners $::env(CHECK_DIR)/drv.spef

# both modes' arcs, as repair_design sees them
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 > $::env(CHECK_DIR)/violators.rpt
