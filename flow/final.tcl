# Final database, netlist, extracted timing and the layout picture
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/annotation.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl
read_db $::env(BUILD)/mend/$::env(DESIGN).odb
design_settings

# every pin at an SRAM's edge has its diode (flow/macro_diodes.tcl)
set misses [macro_diode_misses]
set fd [open $::env(BUILD)/final/macro_diodes.rpt w]
puts $fd "pins at the SRAMs' edges: [llength [macro_diode_pins]], without their diode within $::env(MACRO_DIODE_REACH) um: [llength $misses], farthest diode [format %.1f $::macro_diode_worst] um"
foreach miss $misses {
  puts $fd $miss
}
close $fd
if {[llength $misses] > 0} {
  utl::error FLW 132 "[llength $misses] pins at the SRAMs' edges without a diode (first: [lrange $misses 0 4])"
}
source $::env(FLOW_DIR)/pin_stubs.tcl

check_antennas -report_file $::env(BUILD)/final/antenna.rpt
write_db $::env(BUILD)/final/$::env(DESIGN).odb
write_def $::env(BUILD)/final/$::env(DESIGN).def
write_verilog $::env(BUILD)/final/$::env(DESIGN).v

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
extract_corners $::env(BUILD)/final/$::env(DESIGN).spef

# A loaded net that the extraction finds open, with no wire or in pieces,
# stops the flow before the stream (R13: 50 nets without wires; R18: three
# clock tree nets in two pieces each, both found by sign-off's LVS too).
# The mend stage has routed such nets again, so none is left here.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set report $::env(BUILD)/final/annotation.rpt
set fd [open $report w]
puts $fd $annotation
close $fd
lassign [annotation_faults $annotation $report] open_nets partial_nets
if {[llength $open_nets] > 0} {
  utl::error FLW 101 "[llength $open_nets] loaded nets without wires (first: [lrange $open_nets 0 4]), see $report"
}
if {[llength $partial_nets] > 0} {
  utl::error FLW 102 "[llength $partial_nets] nets that the extraction found in pieces (first: [lrange $partial_nets 0 4]), see $report"
}

report_stage final -extracted
report_checks -path_delay min -group_path_count 10 > $::env(BUILD)/final/hold.rpt
save_image -resolution $::env(IMAGE_RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(BUILD)/final/$::env(DESIGN).png
