# Shift-mode hold of the ECO on its extracted routes, repaired on the
# changed logic if it misses, then the stage's database
#
# The func session repairs hold with the scan enable released, on clk_core.
# In shift every flop takes scan_clk through the roots' muxes, so the new
# scan hops are checked again here with the shift constraints.
source $::env(FLOW_DIR)/views.tcl
source eco/route_procs.tcl
read_db $::env(BUILD)/eco/$::env(DESIGN)_func.odb
design_settings
set block [ord::get_db_block]
set out $::env(BUILD)/eco
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
extract_apart $out/shift.spef
set record [open $out/shift.rpt w]
set hold [expr {min([worst_slack slow min], [worst_slack fast min])}]
puts $record [format "shift hold before repair %.3f ns" $hold]
report_checks -path_delay min -group_path_count 10 > $out/shift_hold.rpt

if {$hold < 0} {
  # only the ECO's cells and nets are open to repair
  set open_cells [dict create]
  set file [open $::env(BUILD)/place/cells.txt]
  foreach line [split [read $file] \n] {
    lassign [split $line " "] kind name master
    if {$kind eq "added" && ![regexp {^sg13g2_(sdfrbp|tie)} $master] && ![string match eco1_clock_leaf_* $name]} {
      dict set open_cells $name 1
    }
  }
  close $file
  set open_nets [dict create]
  set file [open $::env(BUILD)/place/nets.txt]
  foreach line [split [read $file] \n] {
    lassign [split $line " "] group name
    if {$group in {new boundary old_cone scan}} {
      dict set open_nets $name 1
    }
  }
  close $file
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  global_route -start_incremental
  remove_fillers
  hold_for_repair $open_cells $open_nets
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -repair_tns 100
  puts $record "[release_after_repair] release 1.0 cells that repair resized took their size back"
  set free [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set free [$inst getName] 1
    }
  }
  set locked [lock_except $free]
  detailed_placement
  unlock $locked
  set renewed {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend renewed [$net getName]
    }
  }
  set renewed [lsort -unique $renewed]
  puts $record "hold buffers [expr {[llength [$block getInsts]] - [dict size $before]}], nets routed again [llength $renewed]"
  foreach name $renewed {
    puts $record "  $name"
  }
  set congestion [expr {$::env(GRT_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
  global_route -end_incremental {*}$congestion
  check_guides
  filler_placement $::env(FILL_CELLS)
  global_connect
  set released [route_changes $out/held_shift]
  puts $record "release 1.0 nets routed again to free a pin: [llength $released]"

  # antennas on the new routes, every cell but the diodes held
  set locked [lock_except [dict create]]
  source eco/antenna_held.tcl
  unlock $locked
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract_apart $out/shift_after.spef
  puts $record [format "shift hold after repair %.3f ns" [expr {min([worst_slack slow min], [worst_slack fast min])}]]
}
close $record
write_db $out/$::env(DESIGN).odb
