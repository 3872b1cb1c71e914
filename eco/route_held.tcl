# Routing of the listed nets alone, in a session read from the DEF, with
# every other net's wires held as special wires
source $::env(FLOW_DIR)/views.tcl
source eco/route_procs.tcl
read_def $::env(HELD_DEF)
design_settings
set block [ord::get_db_block]
set tech [$block getTech]
set out $::env(HELD_OUT)
file mkdir $out
set start [clock milliseconds]

# Nets to route: the changed nets, which come without wires, and held nets
# that a former session found in violations, whose wires go here.
set listed [dict create]
set released {}
foreach {variable wired} {HELD_NETS 0 HELD_RELEASE 1} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} continue
  set file [open $::env($variable)]
  foreach name [split [read $file] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 270 "net $name of $::env($variable) is not in $::env(HELD_DEF)"
    }
    if {[$net isSpecial] || [dict exists $listed $name] || ([$net getWire] ne "NULL") != $wired} {
      utl::error FLW 271 "net $name of $::env($variable) is special, listed twice or [expr {$wired ? "without" : "with"}] wires"
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
      utl::error FLW 272 "net $name of $::env($variable) has fewer than two pins"
    }
    if {$wired} {
      odb::dbWire_destroy [$net getWire]
      lappend released $name
    }
    dict set listed $name 1
  }
  close $file
}
if {[dict size $listed] == 0} {
  utl::error FLW 273 "no nets to route in $::env(HELD_NETS)"
}

# The router rips up and reroutes any ordinary net near its work, whatever
# its wire type, but takes a special net's shapes as fixed. So every other
# net becomes special, with each segment, via layer shape and patch of its
# wire as a box. The boxes are STRIPE, because the router extends a box of
# shape NONE by half its width at both ends.
proc hold_box {swire layer x1 y1 x2 y2} {
  # The router reads a box as a path along its even side, and stops on a box
  # that is odd both ways, so such a box grows by one unit.
  if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
    incr x2
    incr ::widened
  }
  odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
  incr ::boxes
}

set widened 0
set boxes 0
set held 0
set unrouted {}
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set paths [odb::new_dbWirePathItr]
# With HELD_SCOPE=clock only clock nets and nets with a rule are held, and
# with HELD_SCOPE=rule only nets with a rule. The router may then move
# release 1.0's other nets beside the listed ones.
set scope [expr {[info exists ::env(HELD_SCOPE)] ? $::env(HELD_SCOPE) : "all"}]
if {$scope ni {all clock rule}} {
  utl::error FLW 297 "HELD_SCOPE is $scope, not all, clock or rule"
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $listed [$net getName]]} continue
  if {$scope ne "all" && [$net getNonDefaultRule] eq "NULL" && ($scope eq "rule" || [$net getSigType] ne "CLOCK")} continue
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} {
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      lappend unrouted [$net getName]
    }
    continue
  }
  set swire [odb::dbSWire_create $net FIXED]
  odb::dbWirePathItr_begin $paths $wire
  while {[odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        hold_box $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        hold_box $swire [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
      }
    }
  }
  foreach patch [wire_patches $wire] {
    hold_box $swire [$tech findLayer [lindex $patch 0]] {*}[lrange $patch 1 end]
  }
  odb::dbWire_destroy $wire
}
utl::info FLW 274 "[dict size $listed] nets to route, $held nets held with $boxes boxes ($widened widened by one unit)"

# Wires that the router would read back slanted (DRT-1010) go, and those
# nets are routed again with the others.
set slanted {}
if {$scope ne "all"} {
  set slanted [remove_slanted_wires]
  utl::info FLW 298 "[llength $slanted] nets with wires that the router would read back slanted, to route again"
}
if {[llength $unrouted] > 0} {
  utl::warn FLW 275 "[llength $unrouted] nets with pins but no wires are held unrouted, first [lrange $unrouted 0 4]"
}
set held_time [clock milliseconds]

# Global routes: with HELD_GUIDES, the calling session's guides of every
# ordinary net, so that the router may move release 1.0's nets that are not
# held where the listed nets need their tracks. A net read from the DEF
# without guides is one that the router does not move, so with a global
# route of the listed nets alone every other net stays where it is, and
# runs E1 to E3 stalled at 2,700 to 13,800 violations whatever the scope.
# Held nets keep no guides.
if {[info exists ::env(HELD_GUIDES)] && $::env(HELD_GUIDES) ne ""} {
  read_guides $::env(HELD_GUIDES)
  set guided 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      $net clearGuides
    } elseif {[llength [$net getGuides]] > 0} {
      incr guided
    }
  }
  utl::info FLW 299 "$guided ordinary nets with guides from $::env(HELD_GUIDES)"
} else {
  if {[info exists ::env(ECO_GRT_ADJUST)]} {
    set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ECO_GRT_ADJUST)
  }
  set congestion [expr {$::env(GRT_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
  global_route -congestion_report_file $out/congestion.rpt {*}$congestion
}
dict for {name -} $listed {
  if {[llength [[$block findNet $name] getGuides]] == 0} {
    utl::error FLW 276 "net $name has no global route"
  }
}
detailed_route -droute_end_iter $::env(DRT_END_ITER) -output_drc $out/drc.rpt -drc_report_iter_step 4 -verbose 1
set violations [detailed_route_num_drvs]
set routed_time [clock milliseconds]

# A pin that held wires cover, mostly on a new cell placed under release
# 1.0's routes, keeps its violation to the last iteration. The held nets in
# violations with a listed net are written out, so that the caller can route
# them again in another session: the router keeps a special net's state
# between runs in one session.
set file [open $out/drc.rpt]
set blocking [dict create]
foreach line [split [read $file] \n] {
  if {![regexp {^\s*srcs:} $line]} continue
  set nets {}
  foreach source [lrange [split [string trim $line]] 1 end] {
    if {[string match net:* $source]} {
      lappend nets [string range $source 4 end]
    }
  }
  set routed 0
  foreach name $nets {
    if {[dict exists $listed $name]} {
      set routed 1
    }
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 279 "net $name of $out/drc.rpt is not in the design"
    }
    if {$routed && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set blocking $name 1
    }
  }
}
close $file
set file [open $out/blocking.txt w]
foreach name [dict keys $blocking] {
  puts $file $name
}
close $file

set missing {}
dict for {name -} $listed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 277 "[llength $missing] listed nets without wires after routing, first [lrange $missing 0 4]"
}

# With every other net held, the listed nets are the only ordinary nets, so
# the check sees them alone.
set antenna_nets [check_antennas -report_file $out/antenna.rpt]
write_def $out/routed.def

set record [open $out/route_held.rpt w]
puts $record "nets routed: [dict size $listed]"
puts $record "nets held: $held"
puts $record "boxes held: $boxes"
puts $record "boxes widened by one unit: $widened"
puts $record "held nets with pins and no wires: [llength $unrouted]"
foreach name $unrouted {
  puts $record "  $name"
}
puts $record "held nets: $scope"
puts $record "nets with slanted wires routed again: [llength $slanted]"
puts $record "held nets routed again: [llength $released]"
foreach name $released {
  puts $record "  $name"
}
puts $record "routing violations: $violations"
puts $record "held nets in violations: [dict size $blocking]"
dict for {name -} $blocking {
  puts $record "  $name"
}
puts $record "nets over the antenna ratio: $antenna_nets"
puts $record [format "seconds to hold: %.1f" [expr {($held_time - $start) / 1000.0}]]
puts $record [format "seconds to route: %.1f" [expr {($routed_time - $held_time) / 1000.0}]]
close $record
utl::info FLW 278 "$violations routing violations, $antenna_nets nets over the antenna ratio"
