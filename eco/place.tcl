# Netlist change and placement of the release 1.1 ECO on release 1.0's final
# database: the new cones in, the old ones out, new flops clocked and
# stitched, new cells placed beside their logic with every other cell held
source $::env(FLOW_DIR)/views.tcl
source eco/route_procs.tcl
read_db $::env(ECO_START_DB)
design_settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(BUILD)/place
file mkdir $out

# clock arrivals of release 1.0, extracted
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow [file rootname $::env(ECO_START_DB)]_slow.spef
sta::set_cmd_scene [sta::find_scene slow]

# The incremental global router learns of changes only from its own
# session's callbacks, so the global routes of every net that the change
# makes or touches are made here, and the routing stage lays the wires.
# Release 1.0's wires count as obstructions in the incremental global route,
# so only part of the layer room of the full global route is kept. At the
# flow's 0.35 and 0.3 the changed nets in the front end got guides ten times
# their pins' extent (eco1__090054_: pins within 31 x 45 um, guides over
# 482 x 202 um) and up to 0.3 pF on one-unit outputs; at none, the router
# still had 2,576 violations after six passes.
set_global_routing_layer_adjustment Metal2-Metal5 $::env(ECO_GRT_ADJUST)
global_route -start_incremental

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc is_diode {iterm} {
  return [string match sg13g2_antennanp* [[[$iterm getInst] getMaster] getName]]
}

# loads of a net, antenna diodes aside, as sign-off counts fanout
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode $iterm]} {
      incr count
    }
  }
  return $count
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set touched [dict create]
proc touch {net group} {
  if {![dict exists $::touched [$net getName]]} {
    dict set ::touched [$net getName] $group
  }
}

# change list
set change [open $::env(BUILD)/change/change.txt]
set registers {}
set new_registers {}
set new_cells {}
set connections {}
foreach line [split [read $change] \n] {
  if {$line eq ""} continue
  set words [split $line " "]
  switch [lindex $words 0] {
    register {
      lappend registers [lindex $words 1]
      if {[lindex $words 2] eq "new"} {
        lappend new_registers [lindex $words 1]
      }
      dict set register_master [lindex $words 1] [lindex $words 3]
    }
    cell {
      lappend new_cells [lrange $words 1 2]
    }
    pin {
      lappend connections [lrange $words 1 end]
    }
    default {
      utl::error FLW 200 "unknown line in the change list: $line"
    }
  }
}
close $change
utl::info FLW 201 "change list: [llength $registers] registers ([llength $new_registers] new), [llength $new_cells] cells, [llength $connections] pins"

# new cells and flops
set added {}
foreach entry $new_cells {
  lassign $entry name master_name
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 202 "$name is in release 1.0 already"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 203 "no master $master_name"
  }
  lappend added [odb::dbInst_create $block $master $name]
}
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
foreach name $registers {
  set scan_name [string map {sg13g2_dfrbp sg13g2_sdfrbp} [dict get $register_master $name]]
  set inst [$block findInst $name]
  if {$name in $new_registers} {
    if {$inst ne "NULL"} {
      utl::error FLW 204 "new register $name is in release 1.0 already"
    }
    if {$scan_name ne [$scan_master getName]} {
      utl::error FLW 205 "$name is a [dict get $register_master $name], where release 1.0's flops are [$scan_master getName]"
    }
    lappend added [odb::dbInst_create $block $scan_master $name]
  } elseif {$inst eq "NULL" || [[$inst getMaster] getName] ne $scan_name} {
    utl::error FLW 206 "changed register $name is not a $scan_name in release 1.0"
  }
}

# Release 1.0 drivers whose setup slack in release 1.0 is under
# ECO_ISOLATE_SLACK drive the new loads through a buffer of their own, so
# that their release 1.0 loads keep their timing. In run E6, without the
# buffers, the new loads on u_fe.point_event[42] (slack 0.511 ns in release
# 1.0) and tacc_req (0.387 ns) took release 1.0 paths to -0.021 and -0.010
# ns on the extracted routes.
set driver_slack [dict create]
foreach entry $connections {
  lassign $entry name pin kind ref ref_pin
  if {$kind eq "pin" && ![dict exists $driver_slack $ref/$ref_pin]} {
    dict set driver_slack $ref/$ref_pin [get_property [get_pins $ref/$ref_pin] slack_max]
  }
}
set isolated [dict create]
set isolate_master [[ord::get_db] findMaster sg13g2_buf_2]

# connections; each tied pin gets a tie cell of its own, as in release 1.0
set old_d_nets {}
set clocked [dict create]
set tie_count 0
foreach entry $connections {
  lassign $entry name pin kind ref ref_pin
  set iterm [[$block findInst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 207 "no pin $name/$pin"
  }
  switch $kind {
    net {
      set net [$block findNet $ref]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $ref]
        dict set touched $ref new
      } elseif {![dict exists $touched $ref] || [dict get $touched $ref] ne "new"} {
        utl::error FLW 208 "new net $ref is in release 1.0 already"
      }
    }
    pin {
      set net [[[$block findInst $ref] findITerm $ref_pin] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 209 "boundary pin $ref/$ref_pin has no net in release 1.0"
      }
      touch $net boundary
      if {[dict get $driver_slack $ref/$ref_pin] < $::env(ECO_ISOLATE_SLACK)} {
        if {![dict exists $isolated $ref/$ref_pin]} {
          set index [dict size $isolated]
          set buffer [odb::dbInst_create $block $isolate_master eco1_isolate_$index]
          [$buffer findITerm A] connect $net
          set isolated_net [odb::dbNet_create $block eco1_isolate_${index}_net]
          [$buffer findITerm X] connect $isolated_net
          dict set touched [$isolated_net getName] new
          lappend added $buffer
          dict set isolated $ref/$ref_pin $isolated_net
        }
        set net [dict get $isolated $ref/$ref_pin]
      }
    }
    port {
      set net [[$block findBTerm $ref] getNet]
      touch $net boundary
    }
    tie {
      set master [[ord::get_db] findMaster [expr {$ref eq "high" ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
      set tie [odb::dbInst_create $block $master eco1_tie_$tie_count]
      set net [odb::dbNet_create $block eco1_tie_${tie_count}_net]
      dict set touched [$net getName] new
      [$tie findITerm [expr {$ref eq "high" ? "L_HI" : "L_LO"}]] connect $net
      lappend added $tie
      incr tie_count
    }
    clock {
      dict set clocked $name $ref
      continue
    }
    default {
      utl::error FLW 210 "unknown connection kind $kind for $name/$pin"
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    if {$pin ne "D" || $name in $new_registers} {
      utl::error FLW 211 "$name/$pin is connected already"
    }
    lappend old_d_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
}
foreach name $new_registers {
  if {![dict exists $clocked $name]} {
    utl::error FLW 212 "new register $name has no clock in the change list"
  }
}

# old cones: cells whose every load was in the removed cone or on a changed
# D pin go, with the antenna diodes of their nets
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [expr {![regexp {^sg13g2_(s?dfrbp|dll|dlh|sdl|slgcp|lgcp|sighold|antenna|fill|decap)} [$master getName]]}]
}
set removed_cells {}
set removed_nets 0
set queue [lsort -unique $old_d_nets]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[load_count $net] > 0} {
    touch $net old_cone
    continue
  }
  set source [driver $net]
  if {$source eq "" || ![removable [$source getInst]]} {
    touch $net old_cone
    continue
  }
  set inst [$source getInst]
  set outputs_free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
      set outputs_free 0
    }
  }
  if {!$outputs_free} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $pin_net
    }
  }
  lappend removed_cells "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  foreach output $outputs {
    foreach iterm [$output getITerms] {
      if {[is_diode $iterm]} {
        lappend removed_cells "[[$iterm getInst] getName] sg13g2_antennanp"
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    dict unset touched [$output getName]
    odb::dbNet_destroy $output
    incr removed_nets
  }
  foreach input $inputs {
    if {$input ni $queue} {
      lappend queue $input
    }
  }
}
utl::info FLW 213 "old cones: [llength $removed_cells] cells and $removed_nets nets removed"
utl::info FLW 248 "[dict size $isolated] release 1.0 drivers under $::env(ECO_ISOLATE_SLACK) ns of slack drive their new loads through a buffer"

# targets: each new cell at the mean of its nets, a net's point being the
# mean of its other pins; a boundary net counts only at its driver, since
# its other loads lie anywhere
set fixed [dict create]
set links [dict create]
foreach inst $added {
  dict set links [$inst getName] {}
}
proc add_link {name others fixed_points} {
  dict lappend ::links $name [list $others $fixed_points]
}
proc net_links {net} {
  set movable {}
  set points {}
  set group [dict get $::touched [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $::links [$inst getName]]} {
      lappend movable [$inst getName]
    } elseif {$group eq "new" || [$iterm isOutputSignal]} {
      lappend points [center $inst]
    }
  }
  if {$group ne "new"} {
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {[$box xCenter] / $::dbu}] [expr {[$box yCenter] / $::dbu}]]
    }
  }
  foreach name $movable {
    add_link $name [lsearch -all -inline -not -exact $movable $name] $points
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![info exists linked([$net getName])]} {
      set linked([$net getName]) 1
      net_links $net
    }
  }
}

proc spread_cells {rounds} {
  set start {0.0 0.0}
  set count 0
  dict for {name entries} $::links {
    foreach entry $entries {
      foreach point [lindex $entry 1] {
        set start [list [expr {[lindex $start 0] + [lindex $point 0]}] [expr {[lindex $start 1] + [lindex $point 1]}]]
        incr count
      }
    }
  }
  set start [list [expr {[lindex $start 0] / $count}] [expr {[lindex $start 1] / $count}]]
  dict for {name entries} $::links {
    if {![dict exists $::position $name]} {
      dict set ::position $name $start
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set next [dict create]
    dict for {name entries} $::links {
      set x 0.0
      set y 0.0
      set weight 0
      foreach entry $entries {
        lassign $entry others points
        set px 0.0
        set py 0.0
        set n 0
        foreach other $others {
          lassign [dict get $::position $other] ox oy
          set px [expr {$px + $ox}]
          set py [expr {$py + $oy}]
          incr n
        }
        foreach point $points {
          set px [expr {$px + [lindex $point 0]}]
          set py [expr {$py + [lindex $point 1]}]
          incr n
        }
        if {$n > 0} {
          set x [expr {$x + $px / $n}]
          set y [expr {$y + $py / $n}]
          incr weight
        }
      }
      if {$weight > 0} {
        dict set next $name [list [expr {$x / $weight}] [expr {$y / $weight}]]
      } else {
        dict set next $name [dict get $::position $name]
      }
    }
    set ::position $next
  }
}
# An isolation buffer sits beside its release 1.0 driver, so that the
# driver's net gains only the buffer's input and a short wire. Drawn to the
# mean of its nets in run E7, tacc_req's buffer took the net to its new
# loads, and release 1.0's tap write data from tacc_req missed by 0.126 ns.
dict for {driver_pin isolated_net} $isolated {
  set driver_inst [$block findInst [file dirname $driver_pin]]
  set buffer [[driver $isolated_net] getInst]
  dict set links [$buffer getName] [list [list {} [list [center $driver_inst]]]]
}
set position [dict create]
spread_cells 300

# fe clock tree below the regional gate, with the mean arrival at each net's sinks
set gates [lsort -unique [dict values $clocked]]
if {[llength $gates] != 1} {
  utl::error FLW 214 "new registers under several clock gates: $gates"
}
set gate [$block findInst [lindex $gates 0]]
set tree_nets [list [[$gate findITerm GCLK] getNet]]
set leaves [dict create]
set branches [dict create]
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  set net [lindex $tree_nets $index]
  set sinks {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      lappend children $inst
      lappend tree_nets [[$inst findITerm [expr {[string match sg13g2_buf* [[$inst getMaster] getName]] ? "X" : "Y"}]] getNet]
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $sinks] > 0} {
    set total 0.0
    foreach pin $sinks {
      set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    dict set leaves [$net getName] [list [expr {$total / [llength $sinks]}] [center [[driver $net] getInst]] [load_count $net]]
  }
  if {[llength $children] > 0 && [llength $sinks] == 0} {
    dict set branches [$net getName] $children
  }
}
set arrivals [lsort -real [lmap {name leaf} $leaves {lindex $leaf 0}]]
set low [lindex $arrivals [expr {[llength $arrivals] / 4}]]
set high [lindex $arrivals [expr {3 * [llength $arrivals] / 4}]]
utl::info FLW 215 [format "%d leaves below %s, mean sink arrivals %.3f to %.3f ns, middle half %.3f to %.3f ns" \
  [dict size $leaves] [$gate getName] [lindex $arrivals 0] [lindex $arrivals end] $low $high]

# new flops on leaves of the middle half within the leaf reach; flops that
# find none share new leaves on the branch nets above such leaves
set fanout_limit 8
set leaf_of [dict create]
set leaf_load [dict create]
dict for {name leaf} $leaves {
  dict set leaf_load $name [lindex $leaf 2]
}
set unclocked {}
foreach name $new_registers {
  set best ""
  set best_distance $::env(CTS_LEAF_REACH)
  dict for {leaf_name leaf} $leaves {
    lassign $leaf arrival location
    if {$arrival < $low || $arrival > $high || [dict get $leaf_load $leaf_name] >= $fanout_limit} continue
    set gap [distance $location [dict get $position $name]]
    if {$gap < $best_distance} {
      set best $leaf_name
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    lappend unclocked $name
  } else {
    dict set leaf_of $name $best
    dict incr leaf_load $best
  }
}
set new_leaves {}
set leaf_cell [[ord::get_db] findMaster $::env(CTS_LEAF_CELL)]
while {[llength $unclocked] > 0} {
  # the farthest flop from the rest, with its nearest neighbours
  set middle {0.0 0.0}
  foreach name $unclocked {
    set middle [list [expr {[lindex $middle 0] + [lindex [dict get $position $name] 0] / [llength $unclocked]}] \
      [expr {[lindex $middle 1] + [lindex [dict get $position $name] 1] / [llength $unclocked]}]]
  }
  set seed [lindex [lsort -real -decreasing -index 1 [lmap name $unclocked {list $name [distance [dict get $position $name] $middle]}]] 0 0]
  set group [lrange [lsort -real -index 1 [lmap name $unclocked {list $name [distance [dict get $position $name] [dict get $position $seed]]}]] 0 [expr {$fanout_limit - 1}]]
  set group [lmap entry $group {lindex $entry 0}]
  set rest {}
  foreach name $unclocked {
    if {$name ni $group} {
      lappend rest $name
    }
  }
  set unclocked $rest
  set spot {0.0 0.0}
  foreach name $group {
    set spot [list [expr {[lindex $spot 0] + [lindex [dict get $position $name] 0] / [llength $group]}] \
      [expr {[lindex $spot 1] + [lindex [dict get $position $name] 1] / [llength $group]}]]
  }

  # branch net with room whose leaves arrive in the middle half, nearest first
  set best ""
  set best_distance 1e9
  dict for {branch children} $branches {
    set net [$block findNet $branch]
    if {[load_count $net] >= $fanout_limit} continue
    set child_leaves {}
    foreach child $children {
      set child_net [[$child findITerm X] getNet]
      if {$child_net ne "NULL" && [dict exists $leaves [$child_net getName]]} {
        lappend child_leaves [dict get $leaves [$child_net getName]]
      }
    }
    if {[llength $child_leaves] == 0 || [llength $child_leaves] != [llength $children]} continue
    set arrival [expr {[tcl::mathop::+ {*}[lmap leaf $child_leaves {lindex $leaf 0}]] / [llength $child_leaves]}]
    if {$arrival < $low || $arrival > $high} continue
    set gap [distance [center [[driver $net] getInst]] $spot]
    if {$gap < $best_distance} {
      set best $branch
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    utl::error FLW 216 "no branch net of [$gate getName] with room for a new leaf"
  }
  set index [llength $new_leaves]
  set buffer [odb::dbInst_create $block $leaf_cell eco1_clock_leaf_$index]
  set branch_net [$block findNet $best]
  [$buffer findITerm A] connect $branch_net
  touch $branch_net clock
  set leaf_net [odb::dbNet_create $block eco1_clock_leaf_${index}_clk]
  $leaf_net setSigType CLOCK
  [$buffer findITerm X] connect $leaf_net
  dict set touched [$leaf_net getName] new
  lappend added $buffer
  dict set position [$buffer getName] [center [[driver $branch_net] getInst]]
  lappend new_leaves [list [$buffer getName] $best $group [format %.1f $best_distance]]
  dict set leaves [$leaf_net getName] [list 0.0 $spot 0]
  foreach name $group {
    dict set leaf_of $name [$leaf_net getName]
  }
}
foreach name $new_registers {
  set net [$block findNet [dict get $leaf_of $name]]
  [[$block findInst $name] findITerm CLK] connect $net
  touch $net clock
  add_link $name {} [list [lindex [dict get $leaves [$net getName]] 1]]
}
foreach entry $new_leaves {
  # A new leaf sits beside its branch driver, so that the branch net, which
  # release 1.0's leaves share, gains only the leaf's input and a short
  # wire. In run E6 the leaves sat at their flops, and the branch net
  # u_ctree_fe_3_3_2 went from 0.060 to 0.149 pF, which clocked its release
  # 1.0 flops 30 ps later.
  set branch_driver [[driver [$block findNet [lindex $entry 1]]] getInst]
  dict set links [lindex $entry 0] [list [list {} [list [center $branch_driver]]]]
}
spread_cells 100

# scan enable from the nearest flop whose enable net has room
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && [lsearch -exact $new_registers [$inst getName]] < 0} {
    lappend scan_flops [list $inst [center $inst]]
  }
}
foreach name $new_registers {
  set here [dict get $position $name]
  set best ""
  set best_distance 1e9
  foreach entry $scan_flops {
    lassign $entry inst location
    if {abs([lindex $location 0] - [lindex $here 0]) > $best_distance || abs([lindex $location 1] - [lindex $here 1]) > $best_distance} continue
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [load_count $net] >= $fanout_limit} continue
    set gap [distance $location $here]
    if {$gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    utl::error FLW 218 "no scan enable net with room near $name"
  }
  [[$block findInst $name] findITerm SCE] connect $best
  touch $best scan_enable
}
dict for {name group} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [load_count $net] > $fanout_limit && $group ni {new boundary}} {
    utl::error FLW 219 "$name has [load_count $net] loads after the change"
  }
}

# placement: new cells start at their targets, and only they move
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {int($x * $dbu) - [[$inst getMaster] getWidth] / 2}] [expr {int($y * $dbu) - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# The routing stage holds release 1.0's clock wires, so a new cell under one
# on Metal1 or Metal2 would have pins that the router cannot reach (122 of
# 1,786 new cells in the first trial). Placement blockages over those wires,
# near the new cells, keep them out until the cells are legal.
set reach [expr {100 * $dbu}]
lassign {1e12 1e12 -1e12 -1e12} area_x1 area_y1 area_x2 area_y2
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  set area_x1 [expr {min($area_x1, $x * $dbu - $reach)}]
  set area_y1 [expr {min($area_y1, $y * $dbu - $reach)}]
  set area_x2 [expr {max($area_x2, $x * $dbu + $reach)}]
  set area_y2 [expr {max($area_y2, $y * $dbu + $reach)}]
}
set keepouts {}
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set paths [odb::new_dbWirePathItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[$net getSigType] ne "CLOCK" && [$net getNonDefaultRule] eq "NULL"} continue
  odb::dbWirePathItr_begin $paths [$net getWire]
  while {[odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {$layer eq "NULL" || [$layer getName] ni {Metal1 Metal2}} continue
      if {[$shape xMax] < $area_x1 || [$shape xMin] > $area_x2 || [$shape yMax] < $area_y1 || [$shape yMin] > $area_y2} continue
      lappend keepouts [odb::dbBlockage_create $block [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
odb::delete_dbWirePathItr $paths
odb::delete_dbWirePathShape $path_shape
odb::delete_dbWirePath $path
utl::info FLW 229 "[llength $keepouts] placement blockages over release 1.0's clock wires"

# Spread in the room that release 1.0's cells leave before legalization, and
# the legal placement improved with release 1.0's cells still held. On the
# change of the first trials the new cells' nets had 254,700 um of
# half-perimeter legalized from their targets and 191,100 um after
# improve_placement alone; with the spreading first, 198,700 and 169,400 um.
source eco/spread.tcl
proc new_cells_hpwl {} {
  set total 0
  set seen [dict create]
  foreach inst $::added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set box [$net getTermBBox]
      incr total [expr {[$box dx] + [$box dy]}]
    }
  }
  return [expr {$total / double($::dbu)}]
}
utl::info FLW 244 [format "new cells' nets: %.0f um of half-perimeter at the targets" [new_cells_hpwl]]
set position [dict merge $position [spread_cells_out $added $position $::env(ECO_SPREAD_BIN) $::env(ECO_SPREAD_TARGET) \
  $::env(ECO_SPREAD_ROUNDS) $::env(ECO_SPREAD_PASSES) 1.0 0]]
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {int($x * $dbu) - [[$inst getMaster] getWidth] / 2}] [expr {int($y * $dbu) - [[$inst getMaster] getHeight] / 2}]
}
utl::info FLW 245 [format "new cells' nets: %.0f um of half-perimeter after spreading" [new_cells_hpwl]]
detailed_placement -report_file_name $out/detailed_placement.rpt
utl::info FLW 246 [format "new cells' nets: %.0f um of half-perimeter after legalization" [new_cells_hpwl]]
improve_placement
utl::info FLW 247 [format "new cells' nets: %.0f um of half-perimeter after improve_placement" [new_cells_hpwl]]

# scan: the new flops into the chains beside them, then the chains
# balanced again by handing runs of clk_core flops across strip boundaries
set chain_file [open $::env(ECO_START_CHAINS)]
set chains [dict create]
foreach line [split [read $chain_file] \n] {
  if {$line eq ""} continue
  set words [split $line " "]
  if {[lindex $words 1] eq "lockup"} {
    dict lappend chains [lindex $words 0] [list lockup [lindex $words 2]]
  } else {
    dict lappend chains [lindex $words 0] [list [lindex $words 3] [lindex $words 2]]
  }
}
close $chain_file

# Each flop keeps the net that fed its old successor's SCD as its scan
# output, so that a hold buffer on a release 1.0 hop stays in use.
set lengths_before [dict create]
set strip_west [dict create]
set strip_east [dict create]
set location [dict create]
set old_source [dict create]
set scan_output [dict create]
dict for {chain elements} $chains {
  dict set lengths_before $chain 0
  dict set strip_west $chain 1e9
  dict set strip_east $chain -1e9
  set previous ""
  foreach element $elements {
    lassign $element domain name
    if {$domain eq "lockup"} {
      set previous ""
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 217 "chain $chain names $name, which the database lacks"
    }
    dict incr lengths_before $chain
    set here [center $inst]
    dict set location $name $here
    dict set strip_west $chain [expr {min([dict get $strip_west $chain], [lindex $here 0])}]
    dict set strip_east $chain [expr {max([dict get $strip_east $chain], [lindex $here 0])}]
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 223 "$name on chain $chain has no scan input"
    }
    dict set old_source $name $previous
    if {$previous ne ""} {
      dict set scan_output $previous [$net getName]
    }
    set previous $name
  }
}
foreach name $new_registers {
  set inst [$block findInst $name]
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_scan_q]
    [$inst findITerm Q] connect $net
    dict set touched [$net getName] new
  }
  dict set scan_output $name [$net getName]
  dict set location $name [center $inst]
}

proc span {a b} {
  lassign [dict get $::location $a] ax ay
  lassign [dict get $::location $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# first index of a chain's clk_core part
proc core_start {elements} {
  for {set index [expr {[llength $elements] - 1}]} {$index >= 0} {incr index -1} {
    if {[lindex $elements $index 0] ne "clk_core"} {
      return [expr {$index + 1}]
    }
  }
  return 0
}

# New flops go in one by one at the cheapest place between two clk_core
# flops, never after a chain's last flop, with both new hops within 104 um,
# under which 99% of release 1.0's hops lie (at 60 um, a slip flop that the
# spreading had put among other domains' flops found no place). Breaking a release
# 1.0 hop costs 80 um more than breaking a hop of the new flops, so that
# neighbouring new flops join each other and few release 1.0 hops change.
set hop_limit 104.0
set hop_penalty 80.0
foreach name $new_registers {
  set best ""
  set best_cost 1e9
  lassign [dict get $location $name] x y
  dict for {chain elements} $chains {
    set last [expr {[llength $elements] - 1}]
    for {set index [core_start $elements]} {$index < $last} {incr index} {
      set before [lindex $elements $index 1]
      lassign [dict get $location $before] bx by
      set entry [expr {abs($bx - $x) + abs($by - $y)}]
      if {$entry > $hop_limit} continue
      set after [lindex $elements [expr {$index + 1}] 1]
      set exit [span $name $after]
      if {$exit > $hop_limit} continue
      set cost [expr {$entry + $exit - [span $before $after]}]
      if {[dict exists $old_source $after] && [dict get $old_source $after] eq $before} {
        set cost [expr {$cost + $hop_penalty}]
      }
      if {$cost < $best_cost} {
        set best [list $chain [expr {$index + 1}]]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 227 "no clk_core hop within $hop_limit um of $name"
  }
  lassign $best chain index
  dict set chains $chain [linsert [dict get $chains $chain] $index [list clk_core $name]]
}

# Target lengths by the stitch's rule, ceil(total / chains) with the last
# chain taking the rest. Each strip boundary passes on the surplus of the
# chains west of it.
set total 0
dict for {chain elements} $chains {
  incr total [llength [lsearch -all -not -index 0 $elements lockup]]
}
set chain_count [dict size $chains]
set length [expr {int(ceil($total / double($chain_count)))}]
set boundaries {}
set surplus 0
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
  incr surplus [expr {[llength [lsearch -all -not -index 0 [dict get $chains $chain] lockup]] - $length}]
  set edge [expr {([dict get $strip_east $chain] + [dict get $strip_west [expr {$chain + 1}]]) / 2.0}]
  lappend boundaries [list $chain $surplus $edge]
}

# A run of clk_core flops within 120 um of the boundary moves whole, so
# that it changes three hops whatever its size: the two at its ends and the
# receiver's hop that it splits. A run is shortened until all three new
# hops are within the hop limit.
set reach 120.0
set handed {}
foreach boundary $boundaries {
  lassign $boundary west count edge
  set east [expr {$west + 1}]
  lassign [expr {$count > 0 ? [list $west $east] : [list $east $west]}] donor receiver
  set remaining [expr {abs($count)}]
  set size $remaining
  while {$remaining > 0} {
    set from [dict get $chains $donor]
    set to [dict get $chains $receiver]
    set first [expr {[core_start $from] + 1}]
    set near {}
    for {set index $first} {$index < [llength $from] - 1} {incr index} {
      lappend near [expr {abs([lindex [dict get $location [lindex $from $index 1]] 0] - $edge) <= $reach}]
    }
    set gaps {}
    set last [expr {[llength $to] - 1}]
    for {set index [core_start $to]} {$index < $last} {incr index} {
      set before [lindex $to $index 1]
      if {abs([lindex [dict get $location $before] 0] - $edge) <= $reach} {
        lappend gaps [list $index $before [lindex $to [expr {$index + 1}] 1] {*}[dict get $location $before]]
      }
    }
    set best ""
    set best_cost {1e9 1e9}
    for {set head $first} {$head + $size < [llength $from]} {incr head} {
      set tail [expr {$head + $size - 1}]
      if {![lindex $near [expr {$head - $first}]] || ![lindex $near [expr {$tail - $first}]]} continue
      set tail_name [lindex $from $tail 1]
      set bypass [span [lindex $from [expr {$head - 1}] 1] [lindex $from [expr {$tail + 1}] 1]]
      if {$bypass > [lindex $best_cost 0]} continue
      lassign [dict get $location [lindex $from $head 1]] hx hy
      foreach gap $gaps {
        lassign $gap index before after bx by
        set entry [expr {abs($bx - $hx) + abs($by - $hy)}]
        if {$entry > [lindex $best_cost 0]} continue
        set exit [span $tail_name $after]
        set cost [list [expr {max($bypass, $entry, $exit)}] [expr {$bypass + $entry + $exit}]]
        if {[lindex $cost 0] < [lindex $best_cost 0] || ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
          set best [list $head $index]
          set best_cost $cost
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 224 "no run of $size clk_core flops from chain $donor to chain $receiver"
    }
    if {[lindex $best_cost 0] > $hop_limit && $size > 1} {
      set size [expr {$size - max(1, $size / 8)}]
      continue
    }
    lassign $best head index
    set run [lrange $from $head [expr {$head + $size - 1}]]
    dict set chains $donor [lreplace $from $head [expr {$head + $size - 1}]]
    dict set chains $receiver [linsert $to [expr {$index + 1}] {*}$run]
    lappend handed [list $donor $receiver $size [format %.1f [lindex $best_cost 0]]]
    incr remaining -$size
    set size $remaining
  }
}

# Each domain's part of a chain must still end on a flop that feeds logic,
# as the stitch left it. Scan inputs, lockup latches and the scan_out gates
# are not logic, and a buffer counts by what it drives.
proc drives_logic {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_diode $iterm]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp* $master] || [string match scan_lockup_* [$inst getName]] || [string match u_scan_gate.* [$inst getName]]} continue
    if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      return 1
    }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [drives_logic $output]} {
      return 1
    }
  }
  return 0
}
dict for {chain elements} $chains {
  foreach element $elements next [lrange $elements 1 end] {
    if {[lindex $element 0] ne "lockup" && ($next eq "" || [lindex $next 0] ne [lindex $element 0])} {
      set net [[[$block findInst [lindex $element 1]] findITerm Q] getNet]
      if {$net eq "NULL" || ![drives_logic $net]} {
        utl::error FLW 228 "chain $chain: its [lindex $element 0] part ends on [lindex $element 1], which feeds no logic"
      }
    }
  }
}

# connections: each flop whose predecessor changed takes the predecessor's
# scan output on SCD
set inserted {}
set reconnected 0
set added_hops {}
dict for {chain elements} $chains {
  set previous ""
  foreach element $elements {
    lassign $element domain name
    if {$domain eq "lockup"} {
      set previous ""
      continue
    }
    set new [expr {$name in $new_registers}]
    if {$previous eq "" || (!$new && [dict get $old_source $name] eq $previous)} {
      set previous $name
      continue
    }
    set scan_input [[$block findInst $name] findITerm SCD]
    if {[$scan_input getNet] ne "NULL"} {
      touch [$scan_input getNet] scan
      $scan_input disconnect
    }
    set net [$block findNet [dict get $scan_output $previous]]
    $scan_input connect $net
    touch $net scan
    lappend added_hops [list $previous $name [span $previous $name]]
    if {$new} {
      lappend inserted [list $name $chain $previous [format %.1f [span $previous $name]]]
    } else {
      incr reconnected
    }
    set previous $name
  }
}
set longest [lindex [lsort -real -decreasing -index 2 $added_hops] 0]
utl::info FLW 225 [format "scan: %d release 1.0 hops changed, %d new hops, longest %.1f um (%s to %s)" \
  $reconnected [llength $added_hops] [lindex $longest 2] [lindex $longest 0] [lindex $longest 1]]
foreach entry $handed {
  lassign $entry donor receiver size hop
  utl::info FLW 226 "scan: $size flops from chain $donor to chain $receiver, longest new hop $hop um"
}

# The new cones load some boundary nets far past the fanout limit (29 new
# loads on cfg_timing_gain[0]), so slew, capacitance and fanout are
# repaired here on placement estimates, and the routing stage starts from
# nets within the limits.
set open_cells [dict create]
foreach inst $added {
  if {![regexp {^sg13g2_(sdfrbp|tie)} [[$inst getMaster] getName]] && ![string match eco1_clock_leaf_* [$inst getName]]} {
    dict set open_cells [$inst getName] 1
  }
}
set open_nets [dict create]
dict for {name group} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && $group in {new boundary old_cone scan} && [$net getSigType] ne "CLOCK" && ![string match eco1_tie_* $name]} {
    dict set open_nets $name 1
  }
}
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
hold_for_repair $open_cells $open_nets
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Setup repair of the new logic here, on legal placement estimates, since
# routed wires only add to it. Without it the step path came out of routing
# at -12.6 ns, on one-unit cells between cells up to 200 um apart, and the
# routing stage's sizing left -6.4 ns. The moves are those of the routing
# stage's rounds, which keep release 1.0's cells and nets as they are.
detailed_placement
estimate_parasitics -placement
utl::info FLW 235 [format "setup before repair %.3f ns" [worst_slack slow max]]
repair_timing -setup -sequence $::env(ECO_SETUP_MOVES) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp \
  -repair_tns $::env(REPAIR_TNS) -max_iterations $::env(ECO_REPAIR_ITERATIONS)
utl::info FLW 236 [format "setup after repair %.3f ns" [worst_slack slow max]]

# A weak new driver of a long new net on a near-critical path gets a buffer
# beside it that takes over the net's loads. Many of the cone's gates come
# in one size only (a221oi, nand3b, o21ai and others), so sizing cannot
# help them, and repair_timing left such nets in place: in run E7 an
# a221oi_1 drove 0.086 pF on the path to en_fe_reg (1.59 ns), which missed
# by 0.49 ns on the extracted routes.
set repeater_master [[ord::get_db] findMaster sg13g2_buf_4]
set repeaters 0
foreach name [dict keys $touched] {
  if {[dict get $touched $name] ne "new"} continue
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set source [driver $net]
  if {$source eq ""} continue
  set inst [$source getInst]
  if {![dict exists $open_cells [$inst getName]] || ![regexp {_[12]$} [[$inst getMaster] getName]]} continue
  set box [$net getTermBBox]
  if {([$box dx] + [$box dy]) / double($dbu) < $::env(ECO_REPEAT_HPWL)} continue
  set pin [get_pins "[$inst getName]/[[$source getMTerm] getName]"]
  if {[get_property $pin slack_max] > $::env(ECO_REPEAT_SLACK)} continue
  set buffer [odb::dbInst_create $block $repeater_master eco1_repeat_$repeaters]
  set far_net [odb::dbNet_create $block eco1_repeat_${repeaters}_net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $far_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $far_net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  dict set touched [$far_net getName] new
  dict set open_cells [$buffer getName] 1
  incr repeaters
}
utl::info FLW 249 "$repeaters buffers beside weak drivers of long nets"
if {$repeaters > 0} {
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -sequence $::env(ECO_SETUP_MOVES) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp \
    -repair_tns $::env(REPAIR_TNS) -max_iterations $::env(ECO_REPAIR_ITERATIONS)
  utl::info FLW 250 [format "setup after the buffers and a second repair %.3f ns" [worst_slack slow max]]
}
set restored [release_after_repair]
utl::info FLW 222 "$restored release 1.0 cells that repair resized took their size back"
detailed_placement -report_file_name $out/detailed_placement_repair.rpt
foreach keepout $keepouts {
  odb::dbBlockage_destroy $keepout
}
foreach inst [$block getInsts] {
  if {[dict exists $names_before [$inst getName]]} continue
  lappend added $inst
  dict set position [$inst getName] [center $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      touch $net new
    }
  }
}

foreach inst $held {
  $inst setPlacementStatus PLACED
}
set violations [check_placement -verbose -report_file_name $out/check_placement.rpt]
if {$violations > 0} {
  utl::error FLW 220 "$violations placement violations, see $out/check_placement.rpt"
}

# wires of the changed nets go; the routing stage lays them again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set congestion [expr {$::env(GRT_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
global_route -end_incremental -congestion_report_file $out/congestion.rpt {*}$congestion
check_guides
global_connect

# records for the routing stage and the change report
set file [open $out/nets.txt w]
dict for {name group} $touched {
  puts $file "$group $name"
}
close $file
set file [open $out/cells.txt w]
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  lassign [center $inst] px py
  puts $file [format "added %s %s %.1f" [$inst getName] [[$inst getMaster] getName] [expr {hypot($px - $x, $py - $y)}]]
}
foreach entry $removed_cells {
  puts $file "removed $entry"
}
close $file
set file [open $out/flops.txt w]
foreach name $new_registers {
  set leaf [[[$block findInst $name] findITerm CLK] getNet]
  set entry [lsearch -exact -inline -index 0 $inserted $name]
  puts $file "$name [$leaf getName] [[[driver $leaf] getInst] getName] [lindex $entry 1] [lindex $entry 2] [lindex $entry 3]"
}
close $file
set file [open $out/clock_leaves.txt w]
foreach entry $new_leaves {
  lassign $entry buffer branch group gap
  puts $file "$buffer $branch [llength $group] $gap"
}
close $file

# new chain report, in the format of the stitch
set file [open $out/scan_chains.rpt w]
dict for {chain elements} $chains {
  set position_in_chain 0
  foreach element $elements {
    lassign $element domain name
    if {$domain eq "lockup"} {
      puts $file "$chain lockup $name"
    } else {
      puts $file "$chain $position_in_chain $name $domain"
      incr position_in_chain
    }
  }
}
close $file
set file [open $out/chain_lengths.txt w]
dict for {chain elements} $chains {
  puts $file "$chain [dict get $lengths_before $chain] [llength [lsearch -all -not -index 0 $elements lockup]]"
}
close $file

utl::info FLW 221 "[llength $added] cells added, [llength $removed_cells] removed, [dict size $touched] nets to route, [llength $new_leaves] new clock leaves"
write_db $out/$::env(DESIGN).odb
