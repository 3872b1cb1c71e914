# Global placement and scan chains
source $::env(FLOW_DIR)/views.tcl
read_db $::env(BUILD)/pdn/$::env(DESIGN).odb
design_settings
read_constraints $::env(SDC)

# Timing-driven placement reweights the nets of failing paths; on this design
# it cut the placed TNS by a factor of ten for a slightly worse WNS.
source $::env(FLOW_DIR)/channel_attach.tcl
channel_attach $::env(BUILD)/place/channels.rpt
set timing_driven [expr {$::env(PLACE_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement -density $::env(PLACE_DENSITY) {*}$timing_driven
channel_release

source $::env(FLOW_DIR)/scan_stitch.tcl
check_constraints $::env(BUILD)/place/check_setup.rpt

estimate_parasitics -placement
report_design_area
write_db $::env(BUILD)/place/$::env(DESIGN)_global.odb
