# Timing of the ECO's final database at both corners of one mode (MODE),
# and in func the electrical checks
source $::env(FLOW_DIR)/views.tcl
source eco/route_procs.tcl
set out $::env(BUILD)/final
read_db $out/$::env(DESIGN).odb
design_settings
set mode $::env(MODE)
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? $::env(SDC) : $::env(SHIFT_SDC)}]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $out/$::env(DESIGN)_$corner.spef
}

# worst slack by corner, then the worst paths
set summary [open $out/timing_$mode.rpt w]
puts $summary [format "%-6s %-6s %-6s %s" mode corner check "worst slack (ns)"]
foreach corner {slow fast} {
  foreach {check min_max} {setup max hold min} {
    puts $summary [format "%-6s %-6s %-6s %.3f" $mode $corner $check [worst_slack $corner $min_max]]
  }
}
close $summary
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} >> $out/timing_$mode.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} >> $out/timing_$mode.rpt
}
if {$mode ne "func"} {
  exit
}

# Slew and capacitance as the timer checks them. Fanout is counted here
# without antenna diodes, as sign-off counts it, against the kit's
# default_max_fanout of 8; the timer's own fanout check counts the diodes.
set file [open $out/electrical.rpt w]
puts $file "fanout: loads of each net, antenna diodes left out, limit 8"
set over 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set loads [llength [$net getBTerms]]
  set source ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    } elseif {[$iterm isInputSignal] && ![string match sg13g2_antennanp* [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  if {$source ne "" && $loads > 8} {
    puts $file [format "  %-50s %3d loads (VIOLATED)" $source $loads]
    incr over
  }
}
puts $file "fanout violations $over"
puts $file ""
close $file
report_check_types -max_slew -max_capacitance -violators >> $out/electrical.rpt
