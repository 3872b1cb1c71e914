# One check of the mend stage (flow/mend.tcl), in a session of its own: the
# extraction of CHECK_DB, and the nets that it finds open, written to
# CHECK_NETS as "open NAME" or "partial NAME" lines
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
source $::env(FLOW_DIR)/annotation.tcl
read_db $::env(CHECK_DB)
design_settings
extract_apart $::env(CHECK_DB) $::env(CHECK_DIR)/check.spef
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set report $::env(CHECK_DIR)/annotation.rpt
set fd [open $report w]
puts $fd $annotation
close $fd
lassign [annotation_faults $annotation $report] open_nets partial_nets
set fd [open $::env(CHECK_NETS) w]
foreach name $open_nets {
  puts $fd "open $name"
}
foreach name $partial_nets {
  puts $fd "partial $name"
}
close $fd
utl::info FLW 130 "[llength $open_nets] loaded nets without wires, [llength $partial_nets] nets in pieces"
