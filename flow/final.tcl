# Final database, netlist, extracted timing and the layout picture
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/report.tcl
read_db $::env(BUILD)/eco/$::env(DESIGN).odb
design_settings
source $::env(FLOW_DIR)/pin_stubs.tcl

check_antennas -report_file $::env(BUILD)/final/antenna.rpt
write_db $::env(BUILD)/final/$::env(DESIGN).odb
write_def $::env(BUILD)/final/$::env(DESIGN).def
write_verilog $::env(BUILD)/final/$::env(DESIGN).v

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
extract_corners $::env(BUILD)/final/$::env(DESIGN).spef

# A driven net with a load and no extracted wire at all is open in the
# layout (R13: 50 opens at sign-off's LVS), so the flow stops before the
# stream. Unread inputs and SRAM outputs drive nets without a load, which
# have no wire. A net that the extraction leaves in pieces is only reported:
# R13's one such net was routed whole and LVS found no open on it, and
# sign-off's parasitics check judges it.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set fd [open $::env(BUILD)/final/annotation.rpt w]
puts $fd $annotation
close $fd
if {![regexp {Found (\d+) unannotated drivers} $annotation - unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation - partial]} {
  utl::error FLW 100 "no count of unannotated drivers in $::env(BUILD)/final/annotation.rpt"
}
set section ""
set open_nets {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line - section]} {
    continue
  }
  if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line - name]} {
    continue
  }
  set net [expr {[string first / $name] >= 0 ? [get_nets -quiet -of_objects [get_pins $name]] : [get_nets -quiet $name]}]
  if {$net ni {"" NULL} && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 ||
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0)} {
    lappend open_nets [get_full_name $net]
  }
}
if {[llength $open_nets] > 0} {
  utl::error FLW 101 "[llength $open_nets] loaded nets without wires (first: [lrange $open_nets 0 4]), see $::env(BUILD)/final/annotation.rpt"
}
if {$partial > 0} {
  utl::warn FLW 102 "$partial drivers whose nets the extraction found in pieces, see $::env(BUILD)/final/annotation.rpt"
}

report_stage final -extracted
report_checks -path_delay min -group_path_count 10 > $::env(BUILD)/final/hold.rpt
save_image -resolution $::env(IMAGE_RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(BUILD)/final/$::env(DESIGN).png
