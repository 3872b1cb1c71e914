# Repair, detailed placement and the placed design's timing
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/port_buffers.tcl
read_db $::env(BUILD)/place/$::env(DESIGN)_global.odb
design_settings
read_constraints $::env(SDC)

# A buffer at every port that switches, placed at its pin. buffer_ports
# leaves out the clock ports and the inputs that the constraints hold
# (scan_clk, scan_en, scan_mode and scan_in), as sign-off's port-buffer
# rule does.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# buffer_ports also passes over the outputs that are constant under the
# constraints (scan_out behind its gate, the tied mac_dec_data[29]), which
# the rule counts, so insert_buffer gives them theirs. It crashed in naming
# the new cell unless it was given the names.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] getName] eq $::env(PORT_BUFFER)} {
    lappend port_buffers [[lindex $iterms 0] getInst]
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    set box [$bterm getBBox]
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -buffer_name output -net_name output_net \
      -net [get_nets [$net getName]] \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    lappend port_buffers [[lindex [[$bterm getNet] getITerms] 0] getInst]
  }
}

# The func constraints hold scan_in and scan_mode by case analysis, but
# they switch in test and sign-off's rules count them (R12: the 8 scan_in
# ports met their first flop or lockup latch without a buffer; R13:
# scan_mode's 138 pins straight from its port, slew up to 2.64 ns against
# 2.51). insert_buffer ignores -net on a net with one load, so the loads
# are named; repair_design, with scan_mode released as scan_en is, then
# buffers scan_mode's net.
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]] && [$bterm getName] ne "scan_mode"} continue
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] getName] eq $::env(PORT_BUFFER)} continue
  set loads {}
  foreach iterm $iterms {
    lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  if {[llength $loads] == 0} {
    utl::error FLW 46 "[$bterm getName] has no load"
  }
  set box [$bterm getBBox]
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -buffer_name scan_in_buffer -net_name scan_in_net \
    -load_pins $loads -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1 || [[[[lindex $iterms 0] getInst] getMaster] getName] ne $::env(PORT_BUFFER)} {
    utl::error FLW 47 "no buffer at [$bterm getName]"
  }
  lappend port_buffers [[lindex $iterms 0] getInst]
}
utl::info FLW 45 "[llength $port_buffers] port buffers"

# The constraints hold scan_en and scan_mode at 0, which would leave their
# nets, one pin on every flop and on every clock mux and reset bypass,
# without buffers. They are released for repair only.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement

# Setup repair's unbuffer move would take the port buffers out again, so
# they stay FIRM where the detailed placer put them, to the end of the flow.
# dont_touch would keep them too, but hold repair then stops with RSZ-3009
# at the first port path that needs a delay.
foreach buffer $port_buffers {
  $buffer setPlacementStatus FIRM
}

# Setup repair on the worst paths only, so that the report shows what the
# logic itself needs rather than what repair_design's minimal buffers cost.
repair_timing -setup -sequence $::env(SETUP_REPAIR_MOVES) -skip_last_gasp -repair_tns $::env(SETUP_REPAIR_TNS)
detailed_placement
optimize_mirroring
set violations [check_placement -verbose -report_file_name $::env(BUILD)/place/check_placement.rpt]
if {$violations > 0} {
  utl::error FLW 40 "$violations placement violations, see $::env(BUILD)/place/check_placement.rpt"
}

# new cells on the grid, and every rail reached; check_power_grid stops the
# flow on a net that is not whole
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(BUILD)/place/$net.rpt
}

write_db $::env(BUILD)/place/$::env(DESIGN).odb
write_def $::env(BUILD)/place/$::env(DESIGN).def
report_stage place
report_port_buffers $::env(BUILD)/place/ports.rpt
save_image -resolution $::env(IMAGE_RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(BUILD)/place/$::env(DESIGN).png
