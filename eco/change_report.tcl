# Change report of the release 1.1 ECO: release 1.0's final database against
# the ECO's, with the records of each stage
set build $::env(BUILD)
set final_db [odb::dbDatabase_create]
odb::read_db $final_db $build/final/$::env(DESIGN).odb
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START_DB)
set final [[$final_db getChip] getBlock]
set start [[$start_db getChip] getBlock]
set report [open $build/final/change.rpt w]

proc read_lines {path} {
  if {![file exists $path]} {
    utl::error FLW 260 "$path is missing"
  }
  set file [open $path]
  set lines [lsearch -all -inline -not -exact [split [read $file] \n] ""]
  close $file
  return $lines
}

# cells, fill apart
proc kind {name master} {
  if {[string match sg13g2_fill* $master]} {return fill}
  if {[string match sg13g2_antennanp* $master]} {return "antenna diode"}
  if {[string match eco1_clock_leaf_* $name]} {return "clock leaf buffer"}
  if {[string match eco1_tie_* $name]} {return "tie cell"}
  if {[string match sg13g2_sdfrbp* $master]} {return flop}
  if {[string match eco1_* $name]} {return "new logic"}
  return "repair buffer or gate"
}
set start_cells [dict create]
foreach inst [$start getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set added [dict create]
set resized {}
set moved {}
set seen [dict create]
foreach inst [$final getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set seen $name 1
  if {![dict exists $start_cells $name]} {
    dict incr added [kind $name $master]
    continue
  }
  lassign [dict get $start_cells $name] start_master location orient
  if {[kind $name $master] eq "fill"} {
    if {$start_master ne $master || $location ne [$inst getLocation]} {
      dict incr added fill
      dict incr removed fill
    }
    continue
  }
  if {$start_master ne $master} {
    lappend resized "$name $start_master $master"
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $name
  }
}
set removed [dict create]
dict for {name entry} $start_cells {
  if {![dict exists $seen $name]} {
    dict incr removed [kind $name [lindex $entry 0]]
  }
}
puts $report "Release 1.1 ECO on release 1.0's final database"
puts $report "start $::env(ECO_START_DB)"
puts $report "final $build/final/$::env(DESIGN).odb"
puts $report ""
puts $report "Cells"
puts $report [format "  %-24s %8s %8s" kind added removed]
foreach kind [lsort -unique [concat [dict keys $added] [dict keys $removed]]] {
  puts $report [format "  %-24s %8d %8d" $kind [expr {[dict exists $added $kind] ? [dict get $added $kind] : 0}] \
    [expr {[dict exists $removed $kind] ? [dict get $removed $kind] : 0}]]
}
set added_total [tcl::mathop::+ 0 {*}[dict values [dict remove $added fill]]]
set removed_total [tcl::mathop::+ 0 {*}[dict values [dict remove $removed fill]]]
puts $report "  cells added $added_total, removed $removed_total (fill aside)"
puts $report "  cells resized [llength $resized]"
foreach entry $resized {
  puts $report "    $entry"
}
puts $report "  cells moved [llength $moved] (release 1.0 cells whose place or orientation changed)"
foreach name [lrange $moved 0 19] {
  puts $report "    $name"
}

# nets whose wires differ, by the reason they were routed again
proc wire_key {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set decoder [odb::new_dbWireDecoder]
  odb::dbWireDecoder_begin $decoder $wire
  set key {}
  while {[set op [odb::dbWireDecoder_next $decoder]] != 12} {
    lappend key $op
    if {$op == 4} {
      lappend key {*}[odb::dbWireDecoder_getPoint $decoder]
    } elseif {$op == 5} {
      lappend key {*}[odb::dbWireDecoder_getPoint_ext $decoder]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $key
}
set start_wires [dict create]
foreach net [$start getNets] {
  if {![$net isSpecial]} {
    dict set start_wires [$net getName] [wire_key $net]
  }
}
set reasons [dict create]
foreach line [read_lines $build/place/nets.txt] {
  lassign [split $line " "] group name
  dict set reasons $name $group
}
foreach {path group} [list $build/eco/route.rpt slanted $build/eco/shift.rpt shift] {
  set section ""
  foreach line [read_lines $path] {
    if {[string match "nets routed again for DRT-1010*" $line]} {
      set section slanted
    } elseif {[string match "nets routed again after repair*" $line] || [string match "hold buffers*" $line]} {
      set section repair
    } elseif {![string match "  *" $line]} {
      set section ""
    } elseif {$section ne ""} {
      set name [string trim $line]
      if {![dict exists $reasons $name]} {
        dict set reasons $name $section
      }
    }
  }
}
set rerouted [dict create]
set new_nets 0
foreach net [$final getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_wires $name]} {
    incr new_nets
    continue
  }
  if {[dict get $start_wires $name] eq [wire_key $net]} continue
  set reason [expr {[dict exists $reasons $name] ? [dict get $reasons $name] : "router"}]
  dict incr rerouted $reason
}
set why [dict create \
  boundary "release 1.0 nets that new logic reads" \
  old_cone "release 1.0 nets that lost loads with the old cones" \
  scan "scan nets of the new flops and of the runs moved between chains" \
  scan_enable "scan enable nets that gained new flops" \
  clock "clock branch and leaf nets that gained sinks" \
  slanted "wires the router cannot read back (DRT-1010)" \
  repair "nets of cells that timing repair added or sized" \
  router "release 1.0 nets that the router moved beside the changes"]
puts $report ""
puts $report "Nets"
puts $report "  new nets $new_nets"
puts $report "  release 1.0 nets routed again [tcl::mathop::+ 0 {*}[dict values $rerouted]]"
dict for {reason count} $rerouted {
  puts $report [format "    %-12s %6d  %s" $reason $count [expr {[dict exists $why $reason] ? [dict get $why $reason] : ""}]]
}

# new flops
puts $report ""
puts $report "New flops: clock leaf, chain and position"
set positions [dict create]
set previous ""
foreach line [read_lines $build/place/scan_chains.rpt] {
  set words [split $line " "]
  if {[lindex $words 1] eq "lockup"} {
    set previous [lindex $words 2]
    continue
  }
  if {[lindex $words 1] == 0} {
    set previous "scan_in\[[lindex $words 0]\]"
  }
  dict set positions [lindex $words 2] [list [lindex $words 0] [lindex $words 1] $previous]
  set previous [lindex $words 2]
}
foreach line [read_lines $build/place/flops.txt] {
  lassign [split $line " "] name leaf buffer chain previous gap
  set inst [$final findInst $name]
  set leaf_now [[[$inst findITerm CLK] getNet] getName]
  lassign [dict get $positions $name] chain_now position previous_now
  puts $report [format "  %-38s %-26s chain %s position %4s after %s" $name $leaf_now $chain_now $position $previous_now]
}
puts $report ""
puts $report "New clock leaves"
foreach line [read_lines $build/place/clock_leaves.txt] {
  lassign [split $line " "] buffer branch sinks gap
  puts $report "  $buffer on $branch, $sinks flops"
}
puts $report ""
puts $report "Chain lengths (flops)"
puts $report "  chain  before  after"
foreach line [read_lines $build/place/chain_lengths.txt] {
  lassign [split $line " "] chain before after
  puts $report [format "  %5s %7s %6s" $chain $before $after]
}

# timing, routing and antennas
puts $report ""
puts $report "Worst slack (ns), extracted"
foreach mode {func shift} {
  foreach line [read_lines $build/final/timing_$mode.rpt] {
    if {[regexp {^(func|shift)\s+(slow|fast)\s+(setup|hold)\s+(\S+)$} $line - - corner check slack]} {
      puts $report [format "  %-6s %-5s %-6s %s" $mode $corner $check $slack]
    }
  }
}
puts $report ""
foreach path [list $build/eco/route.rpt $build/eco/shift.rpt] {
  foreach line [read_lines $path] {
    if {[regexp {^(round|routing violations|antenna|shift hold|hold buffers)} $line]} {
      puts $report "  $line"
    }
  }
}
set antenna ""
foreach line [read_lines $build/final/final.log] {
  if {[regexp {ANT-0002\] Found (\d+) net violations} $line - count]} {
    set antenna $count
  }
}
if {$antenna eq ""} {
  utl::error FLW 261 "no antenna count in $build/final/final.log"
}
puts $report "  final antenna check: $antenna nets over the ratio"
close $report
puts [read [open $build/final/change.rpt]]
