# Routing of the ECO's changed nets on release 1.0's wires, repair of the
# changed logic on extracted wires, antennas and fill
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/report.tcl
source eco/route_procs.tcl
read_db $::env(BUILD)/place/$::env(DESIGN).odb
design_settings
set block [ord::get_db_block]
set out $::env(BUILD)/eco
file mkdir $out
set record [open $out/route.rpt w]

# nets that the netlist change made or touched, by group
set groups [dict create]
set file [open $::env(BUILD)/place/nets.txt]
foreach line [split [read $file] \n] {
  if {$line eq ""} continue
  lassign [split $line " "] group name
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 240 "changed net $name is not in the database"
  }
  dict lappend groups $group $name
}
close $file

# cells that repair may size or buffer: the new logic, not its flops, ties
# or clock leaves
set repairable [dict create]
set file [open $::env(BUILD)/place/cells.txt]
foreach line [split [read $file] \n] {
  lassign [split $line " "] kind name master
  if {$kind eq "added" && ![regexp {^sg13g2_(sdfrbp|tie)} $master] && ![string match eco1_clock_leaf_* $name]} {
    dict set repairable $name 1
  }
}
close $file

# The placement stage made the global routes of the changed nets; the
# repair rounds make their own, with the same layer room.
set_global_routing_layer_adjustment Metal2-Metal5 $::env(ECO_GRT_ADJUST)
set congestion [expr {$::env(GRT_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
check_guides

filler_placement $::env(FILL_CELLS)
global_connect
set released [route_changes $out/held]
puts $record "release 1.0 nets routed again to free a pin: [llength $released]"
foreach name $released {
  puts $record "  $name"
}
write_db $out/$::env(DESIGN)_routed.odb

# Repair works on the new logic and on the nets that the change made or
# touched. Pin swaps and buffer removal are left out, because they would
# rewire release 1.0's cells under their kept wires.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set open_nets [dict create]
foreach group {new boundary old_cone scan} {
  if {![dict exists $groups $group]} continue
  foreach name [dict get $groups $group] {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK" || [string match eco1_tie_* $name]} continue
    dict set open_nets $name 1
  }
}

# Rounds of extraction and repair, until a repair changes nothing
set repaired_nets {}
for {set round 1} {$round <= $::env(ECO_ROUTE_ROUNDS)} {incr round} {
  extract_apart $out/round$round.spef
  set setup [expr {min([worst_slack slow max], [worst_slack fast max])}]
  set hold [expr {min([worst_slack slow min], [worst_slack fast min])}]
  puts $record [format "round %d: worst setup %.3f ns, worst hold %.3f ns" $round $setup $hold]
  utl::info FLW 242 [format "round %d: worst setup %.3f ns, worst hold %.3f ns" $round $setup $hold]
  if {$round == $::env(ECO_ROUTE_ROUNDS)} {
    break
  }

  set before [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $repairable [$inst getName]]} {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    } elseif {![[$inst getMaster] isFiller]} {
      dict set before [$inst getName] old
    }
  }
  global_route -start_incremental
  remove_fillers
  hold_for_repair $repairable $open_nets
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  repair_timing -setup -sequence $::env(ECO_ROUTE_SETUP_MOVES) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp \
    -repair_tns $::env(REPAIR_TNS) -max_iterations $::env(ECO_REPAIR_ITERATIONS)
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -repair_tns 100
  set_case_analysis 0 [get_ports scan_en]
  set restored [release_after_repair]
  puts $record "round $round: $restored release 1.0 cells that repair resized took their size back"

  # New and resized cells go to legal sites, every other cell held. With
  # every new cell free, 125 resized cells moved enough of their neighbours
  # to open 1,089 nets (run E5b).
  set free [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      dict set free $name 1
    } elseif {[dict exists $repairable $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      dict set free $name 1
    }
  }
  set locked [lock_except $free]
  detailed_placement
  unlock $locked

  # nets of the cells that repair added, resized or moved lose their wires
  set renewed 0
  set added_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} continue
    if {[dict exists $before $name]} {
      set then [dict get $before $name]
      if {$then eq "old" || $then eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    } else {
      dict set repairable $name 1
      incr added_cells
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set open_nets [$net getName] 1
      if {[$net getName] ni $repaired_nets} {
        lappend repaired_nets [$net getName]
        incr renewed
      }
    }
  }
  puts $record "round $round: $added_cells cells added by repair, $renewed nets to route again"
  if {$renewed == 0} {
    global_route -end_incremental {*}$congestion
    filler_placement $::env(FILL_CELLS)
    global_connect
    break
  }
  global_route -end_incremental -congestion_report_file $out/congestion_round$round.rpt {*}$congestion
  check_guides
  filler_placement $::env(FILL_CELLS)
  global_connect
  set released [route_changes $out/held_round$round]
  puts $record "round $round: release 1.0 nets routed again to free a pin: [llength $released]"
  write_db $out/$::env(DESIGN)_round$round.odb
}
puts $record "nets routed again after repair: [llength $repaired_nets]"
foreach name $repaired_nets {
  puts $record "  $name"
}
file mkdir $out/repaired
report_stage eco/repaired -extracted

# antenna repair with every cell but the diodes held (eco/antenna_held.tcl)
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isFiller]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source eco/antenna_held.tcl
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set diodes 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] && ![[$inst getMaster] isFiller]} {
    incr diodes
  }
}
puts $record "antenna: $antenna_nets nets over the ratio, $diodes diodes added"

filler_placement $::env(FILL_CELLS)
global_connect
set violations [check_placement -verbose -report_file_name $out/check_placement.rpt]
if {$violations > 0} {
  utl::error FLW 243 "$violations placement violations, see $out/check_placement.rpt"
}
close $record
write_db $out/$::env(DESIGN)_func.odb
