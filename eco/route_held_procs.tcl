# Routing of a list of nets with every other wire held

# Patches of a wire, which the path iterator leaves out, as layer and box.
# Each patch is placed relative to the point or via before it.
proc wire_patches {wire} {
  set patches {}
  set decoder [odb::new_dbWireDecoder]
  odb::dbWireDecoder_begin $decoder $wire
  while {[set op [odb::dbWireDecoder_next $decoder]] != 12} {
    switch $op {
      0 {
        set layer [odb::dbWireDecoder_getLayer $decoder]
      }
      1 - 2 - 3 {
        utl::error FLW 295 "wire of net [[$wire getNet] getName] has opcode $op, which the patch reader does not take"
      }
      4 {
        lassign [odb::dbWireDecoder_getPoint $decoder] x y
      }
      5 {
        lassign [odb::dbWireDecoder_getPoint_ext $decoder] x y
      }
      6 - 7 {
        set via [expr {$op == 6 ? [odb::dbWireDecoder_getVia $decoder] : [odb::dbWireDecoder_getTechVia $decoder]}]
        set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
      }
      8 {
        # The decoder's getRect takes output arguments that Tcl cannot
        # pass, so the offsets are read from the wire's data.
        set index [odb::dbWireDecoder_getJunctionId $decoder]
        lassign [lmap i {0 1 2 3} {odb::dbWire_getData $wire [expr {$index + $i}]}] x1 y1 x2 y2
        lappend patches [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $patches
}

# a wire's shapes as sorted text, one via, segment or patch an item
proc wire_text {wire} {
  set shapes {}
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set paths [odb::new_dbWirePathItr]
  odb::dbWirePathItr_begin $paths $wire
  while {[odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes "[$via getName] [$shape getViaXY]"
      } else {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        lappend shapes "[[$shape getTechLayer] getName] $box"
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  foreach patch [wire_patches $wire] {
    lappend shapes "patch $patch"
  }
  return [lsort $shapes]
}

# A wire read from DEF holds paths, points, vias and patches only. It is
# copied opcode by opcode into a net of another database, with layers,
# vias and rules found by name.
proc copy_wire {source net} {
  set block [$net getBlock]
  set tech [$block getTech]
  set decoder [odb::new_dbWireDecoder]
  set encoder [odb::new_dbWireEncoder]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbWireEncoder_begin $encoder [odb::dbWire_create $net]
  odb::dbWireDecoder_begin $decoder $source
  while {[set op [odb::dbWireDecoder_next $decoder]] != 12} {
    switch $op {
      0 {
        set layer [$tech findLayer [[odb::dbWireDecoder_getLayer $decoder] getName]]
        set type [odb::dbWireDecoder_getWireType $decoder]
        if {[odb::dbWireDecoder_peek $decoder] == 11} {
          odb::dbWireDecoder_next $decoder
          set rule [odb::dbWireDecoder_getRule $decoder]
          set ndr [$block findNonDefaultRule [[$rule getNonDefaultRule] getName]]
          odb::dbWireEncoder_newPath $encoder $layer $type [$ndr getLayerRule $layer]
        } else {
          odb::dbWireEncoder_newPath $encoder $layer $type
        }
      }
      4 {
        lassign [odb::dbWireDecoder_getPoint $decoder] x y
        odb::dbWireEncoder_addPoint $encoder $x $y
      }
      5 {
        lassign [odb::dbWireDecoder_getPoint_ext $decoder] x y extension
        odb::dbWireEncoder_addPoint $encoder $x $y $extension
      }
      6 {
        set source_via [odb::dbWireDecoder_getVia $decoder]
        set via [$block findVia [$source_via getName]]
        if {$via eq "NULL"} {
          set via [odb::dbVia_create $block [$source_via getName]]
          foreach box [$source_via getBoxes] {
            odb::dbBox_create $via [$tech findLayer [[$box getTechLayer] getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
          utl::info FLW 282 "via [$via getName] of net [$net getName] added to the design"
        }
        odb::dbWireEncoder_addVia $encoder $via
      }
      7 {
        odb::dbWireEncoder_addTechVia $encoder [$tech findVia [[odb::dbWireDecoder_getTechVia $decoder] getName]]
      }
      8 {
        # The decoder's getRect takes output arguments that Tcl cannot
        # pass, so the patch's offsets are read from the wire's data.
        set index [odb::dbWireDecoder_getJunctionId $decoder]
        set offsets {}
        for {set i 0} {$i < 4} {incr i} {
          lappend offsets [odb::dbWire_getData $source [expr {$index + $i}]]
        }
        odb::dbWireEncoder_addRect $encoder {*}$offsets
      }
      default {
        utl::error FLW 283 "wire of net [$net getName] has opcode $op, which the copy does not take"
      }
    }
  }
  odb::dbWireEncoder_end $encoder
  odb::delete_dbWireEncoder $encoder
  odb::delete_dbWireDecoder $decoder
}

# Runs one of the flow's scripts or tools in a process of its own, with its
# log beside its outputs.
proc run_logged {log args} {
  if {[catch {exec {*}$args >& $log} message]} {
    utl::error FLW 284 "[lindex $args end] failed, see $log"
  }
}

proc read_lines {path} {
  set file [open $path]
  set lines [lsearch -all -inline -not -exact [split [read $file] \n] ""]
  close $file
  return $lines
}

proc write_lines {path lines} {
  set file [open $path w]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

# Routes the given nets with every other wire in the block held: they are
# routed in sessions of their own from the DEF (eco/route_held.tcl), spliced
# into the DEF (eco/splice_def.py), loaded and checked (eco/load_def.tcl),
# and their wires copied back into this session. Held nets in violations
# with them are routed too, in a later round, except nets with a
# non-default rule and, unless release_clocks is 1, clock nets. With scope
# clock only clock nets and nets with a rule are held, with scope rule only
# nets with a rule, and the other nets that the router moves come back too.
# Returns the held nets so routed.
proc route_held {names out {release_clocks 0} {scope all}} {
  set block [ord::get_db_block]
  file mkdir $out
  set listed {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      utl::error FLW 285 "net $name to route is not an ordinary net of the design"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      lappend listed $name
    }
  }
  write_lines $out/nets.txt $listed
  write_def $out/start.def
  write_db $out/start.odb
  # The DEF carries no guides. The routing session reads this session's, so
  # that the router may move release 1.0's nets that are not held.
  write_guides $out/start.guide

  # The first round stops after four iterations, since a pin that held wires
  # cover keeps its violation to the last one, and the later iterations are
  # the slow ones (9 of the 10 minutes of 8 iterations at 17,000 cells).
  set openroad openroad
  set released {}
  for {set round 1} {$round <= 3} {incr round} {
    write_lines $out/release.txt $released
    set ::env(HELD_DEF) $out/start.def
    set ::env(HELD_NETS) $out/nets.txt
    set ::env(HELD_RELEASE) $out/release.txt
    set ::env(HELD_SCOPE) $scope
    set ::env(HELD_GUIDES) $out/start.guide
    set ::env(HELD_OUT) $out/round$round
    set end_iteration $::env(DRT_END_ITER)
    if {$round == 1 && $scope eq "all"} {
      set end_iteration [expr {min(4, $end_iteration)}]
    }
    run_logged $out/round$round.log env DRT_END_ITER=$end_iteration $openroad -no_init -exit eco/route_held.tcl
    set violations [lindex [regexp -inline -line {^routing violations: (\d+)$} [join [read_lines $out/round$round/route_held.rpt] \n]] 1]
    if {$violations eq ""} {
      utl::error FLW 286 "no violation count in $out/round$round/route_held.rpt"
    }
    set last $round
    if {$violations == 0} break
    set blocking {}
    set kept {}
    foreach name [read_lines $out/round$round/blocking.txt] {
      set net [$block findNet $name]
      if {[$net getNonDefaultRule] ne "NULL" || ([$net getSigType] eq "CLOCK" && !$release_clocks)} {
        lappend kept $name
      } elseif {$name ni $released} {
        lappend blocking $name
      }
    }
    utl::info FLW 287 "round $round: $violations violations, [llength $blocking] held nets in them to route again"

    # The router cannot move a held wire, so a violation with a kept net
    # stays to the last iteration. Stopping here saves those iterations.
    if {[llength $kept] > 0} {
      utl::error FLW 296 "held clock or rule nets [join $kept {, }] in violations with routed nets, see $out/round$round/drc.rpt"
    }
    if {[llength $blocking] == 0 && $end_iteration == $::env(DRT_END_ITER)} break
    lappend released {*}$blocking
  }
  if {$violations > 0} {
    utl::error FLW 288 "$violations routing violations left, see $out/round$last/drc.rpt"
  }

  run_logged $out/splice.log python3 eco/splice_def.py --main $out/start.def --routed $out/round$last/routed.def \
    --nets $out/nets.txt --release $out/release.txt {*}[expr {$scope ne "all" ? "--changed-out $out/moved.txt" : ""}] \
    --out $out/spliced.def
  set moved {}
  if {$scope ne "all"} {
    set moved [read_lines $out/moved.txt]
  }
  write_lines $out/moved.txt $moved
  set released [concat $released $moved]
  set ::env(LOAD_DEF) $out/spliced.def
  set ::env(LOAD_REFERENCE) $out/start.odb
  set ::env(LOAD_NETS) [list $out/nets.txt $out/release.txt $out/moved.txt]
  set ::env(LOAD_REPORT) $out/round_trip.rpt
  set ::env(LOAD_DB) $out/spliced.odb
  run_logged $out/load.log $openroad -no_init -exit eco/load_def.tcl

  # wires of the routed nets from the loaded database
  set loaded_db [odb::dbDatabase_create]
  odb::read_db $loaded_db $out/spliced.odb
  set loaded [[$loaded_db getChip] getBlock]
  foreach name [concat $listed $released] {
    set source [[$loaded findNet $name] getWire]
    set net [$block findNet $name]
    copy_wire $source $net
    if {[wire_text [$net getWire]] ne [wire_text $source]} {
      utl::error FLW 289 "net $name lost shapes in the copy"
    }
  }
  odb::dbDatabase_destroy $loaded_db
  utl::info FLW 290 "[llength $listed] nets routed with every other wire held, [llength $released] held nets routed again"
  return $released
}
