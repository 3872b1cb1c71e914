# Setup closure of the routed ECO database on release 1.0's paths
#
# The routing stage repairs only the ECO's own cells. A release 1.0 path can
# still lose slack to the change: its nets are routed again around the new
# wires, and new clock leaves load its branch drivers. In the release run
# the path from u_fe.u_nco.trig_a[1] to product_a[25] came out of routing
# at -0.010 ns (+0.285 ns in release 1.0): the 0.12 mm net of an nand3_1
# on it had grown from 0.027 to 0.035 pF, and the gate, which the kit has
# in one size only, took 0.63 ns. So each path under ECO_CLOSURE_SLACK at
# either corner gets the placement stage's remedy for new nets: a buf_4
# beside the weak driver (size 1 or 2) of its longest net over
# ECO_REPEAT_HPWL, which takes over the net's loads. Only the buffers
# move; the driver's net and the buffer's net are routed with every other
# wire held, as in the routing stage.
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/report.tcl
source eco/route_procs.tcl
read_db $::env(BUILD)/eco/$::env(DESIGN).odb
design_settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(BUILD)/closure
file mkdir $out
set record [open $out/closure.rpt w]

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
extract_apart $out/before.spef

proc slacks {} {
  return [list [expr {min([worst_slack slow max], [worst_slack fast max])}] \
    [expr {min([worst_slack slow min], [worst_slack fast min])}]]
}
lassign [slacks] setup_before hold_before
puts $record [format "before: worst setup %.3f ns, worst hold %.3f ns" $setup_before $hold_before]
utl::info FLW 300 [format "closure: before, worst setup %.3f ns, worst hold %.3f ns" $setup_before $hold_before]

# the paths under the bar, one for each endpoint, worst first
set chosen [dict create]
set missed {}
foreach scene {slow fast} {
  foreach path [find_timing_paths -path_delay max -scenes $scene -slack_max $::env(ECO_CLOSURE_SLACK) \
                  -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set best ""
    set best_length 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      if {[get_property $pin is_port] || [catch {sta::sta_to_db_pin $pin} iterm] || $iterm in {"" NULL}} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {_[12]$} $master] || [regexp {^sg13g2_(sdfrbp|dll|slgcp|lgcp|tie)} $master]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      set box [$net getTermBBox]
      set length [expr {([$box dx] + [$box dy]) / double($dbu)}]
      if {$length > $::env(ECO_REPEAT_HPWL) && $length > $best_length} {
        set best $iterm
        set best_length $length
      }
    }
    set line [format "%s %s %.3f ns:" $scene $endpoint [get_property $path slack]]
    if {$best eq ""} {
      lappend missed $endpoint
      puts $record "$line no weak driver of a net over $::env(ECO_REPEAT_HPWL) um"
      continue
    }
    set name [[$best getNet] getName]
    puts $record [format "%s %s (%s) drives %s, %.1f um" $line [[$best getInst] getName] \
      [[[$best getInst] getMaster] getName] $name $best_length]
    dict set chosen $name $best
  }
}

set buffers {}
if {[dict size $chosen] > 0} {
  set_global_routing_layer_adjustment Metal2-Metal5 $::env(ECO_GRT_ADJUST)
  set congestion [expr {$::env(GRT_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
  global_route -start_incremental
  remove_fillers
  set repeater_master [[ord::get_db] findMaster sg13g2_buf_4]
  set count 0
  dict for {name source} $chosen {
    set net [$block findNet $name]
    set inst [$source getInst]
    set buffer [odb::dbInst_create $block $repeater_master eco1_close_$count]
    set far_net [odb::dbNet_create $block eco1_close_${count}_net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm disconnect
      $iterm connect $far_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $far_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend buffers $buffer
    incr count
  }
  set free [dict create]
  foreach buffer $buffers {
    dict set free [$buffer getName] 1
  }
  set locked [lock_except $free]
  detailed_placement
  unlock $locked
  global_route -end_incremental -congestion_report_file $out/congestion.rpt {*}$congestion
  check_guides
  filler_placement $::env(FILL_CELLS)
  global_connect
  set released [route_changes $out/held]
  puts $record "release 1.0 nets routed again to free a pin: [llength $released]"
  foreach name $released {
    puts $record "  $name"
  }
}
foreach buffer $buffers {
  lassign [$buffer getLocation] x y
  puts $record [format "%s at (%.2f, %.2f) um drives %s" [$buffer getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [[[$buffer findITerm X] getNet] getName]]
}
utl::info FLW 301 "closure: [llength $buffers] buffers beside weak drivers of release 1.0 nets, [llength $missed] paths without one"

set antenna_nets [check_antennas -report_file $out/antenna.rpt]
if {$antenna_nets > 0} {
  utl::error FLW 302 "$antenna_nets nets over the antenna ratio after the closure's routing, see $out/antenna.rpt"
}
set violations [check_placement -verbose -report_file_name $out/check_placement.rpt]
if {$violations > 0} {
  utl::error FLW 303 "$violations placement violations, see $out/check_placement.rpt"
}
write_db $out/$::env(DESIGN).odb

extract_apart $out/after.spef
lassign [slacks] setup_after hold_after
puts $record [format "after: worst setup %.3f ns, worst hold %.3f ns" $setup_after $hold_after]
utl::info FLW 304 [format "closure: after, worst setup %.3f ns, worst hold %.3f ns" $setup_after $hold_after]
close $record
