# Routing procedures of the ECO's routing stages
source eco/route_held_procs.tcl

# The router reads a routed net back segment by segment, and where a path
# turns onto a point that carries a wire extension (its own access to the
# off-grid SRAM pins, mostly) it misses the turn and joins the two legs into
# one slanted segment, on which it stops with DRT-1010. Each wire is decoded
# here as the router's reader does it; a net with such a segment loses its
# wire, keeps its guides, and is routed again.
proc slanted {wire} {
  set decoder [odb::new_dbWireDecoder]
  odb::dbWireDecoder_begin $decoder $wire
  set op [odb::dbWireDecoder_next $decoder]
  set turn 0
  set has_end 0
  lassign {-1 -1 -1 -1 -1 -1} begin_x begin_y end_x end_y next_x next_y
  set found 0
  while {$op != 12 && !$found} {
    if {$turn} {
      set has_begin 1
      set begin_x $end_x
      set begin_y $end_y
    } else {
      set has_begin 0
    }
    set has_end 0
    set turn 0
    while {1} {
      if {$op == 4 || $op == 5} {
        if {$op == 4} {
          lassign [odb::dbWireDecoder_getPoint $decoder] x y
        } else {
          lassign [odb::dbWireDecoder_getPoint_ext $decoder] x y
        }
        if {!$has_begin} {
          set begin_x $x
          set begin_y $y
          set has_begin 1
        } else {
          set end_x $x
          set end_y $y
          set has_end 1
        }
      } elseif {($op == 6 || $op == 7) && !$has_begin} {
        set begin_x $next_x
        set begin_y $next_y
        set has_begin 1
      }
      set op [odb::dbWireDecoder_next $decoder]
      if {$op == 4 && $has_end} {
        lassign [odb::dbWireDecoder_getPoint $decoder] x y
        set turn [expr {($begin_x == $end_x) != ($end_x == $x)}]
      }
      if {$op <= 3 || $op == 6 || $op == 7 || $op == 12 || $turn} {
        if {$has_end} {
          set next_x $end_x
          set next_y $end_y
        } else {
          set next_x $begin_x
          set next_y $begin_y
        }
        break
      }
    }
    if {$has_end && $begin_x != $end_x && $begin_y != $end_y} {
      set found 1
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $found
}

proc remove_slanted_wires {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && [slanted $wire]} {
      lappend names [$net getName]
      odb::dbWire_destroy $wire
    }
  }
  return $names
}

# every routable net has a global route
proc check_guides {} {
  set missing {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing] > 0} {
    utl::error FLW 230 "[llength $missing] nets without a global route, first [lrange $missing 0 4]"
  }
}

# Detailed route of the nets without wires, with every other wire held
# (route_held). Returns the release 1.0 nets that were routed again because
# their wires covered a pin of a routed net or, with ECO_HELD_SCOPE=clock,
# that the router moved. Release 1.0's clock nets are held too, and routed
# again only where their wires cover a new cell's pin.
proc route_changes {folder} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend names [$net getName]
    }
  }
  return [route_held $names $folder 1 $::env(ECO_HELD_SCOPE)]
}

# The extractor orders every wire of the block in place, which drops the
# router's patches and turns paths into junctions. A DEF written after that
# routes badly: the first repair round's routing session had 1.16 million
# violations in its first pass. So extraction runs on a saved copy in a
# session of its own, and this session reads the SPEF of each corner.
proc extract_apart {spef} {
  set root [file rootname $spef]
  write_db ${root}_extract.odb
  run_logged ${root}_extract.log env EXTRACT_DB=${root}_extract.odb EXTRACT_SPEF=$spef \
    openroad -no_init -exit eco/extract.tcl
  file delete ${root}_extract.odb
  foreach corner {slow fast} {
    read_spef -corner $corner ${root}_$corner.spef
  }
}

# worst slack of one scene, setup (max) or hold (min)
proc worst_slack {scene min_max} {
  set path [lindex [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    utl::error FLW 232 "no $min_max path at $scene"
  }
  return [get_property $path slack]
}

# Repair may size and buffer only the ECO's own cells and nets. Every other
# net is held, and every other cell too except the loads on open nets, since
# repair stops on a net with a held load; a load that it resizes gets its
# release 1.0 size back in release_after_repair.
proc hold_for_repair {open_cells open_nets} {
  set block [ord::get_db_block]
  set ::held_for_repair {}
  set ::freed_masters [dict create]
  set loads [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $open_nets [$net getName]]} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          dict set loads [[$iterm getInst] getName] 1
        }
      }
    } elseif {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend ::held_for_repair $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $open_cells $name] || [[$inst getMaster] isFiller] || [$inst isDoNotTouch]} continue
    if {[dict exists $loads $name]} {
      dict set ::freed_masters $name [[$inst getMaster] getName]
    } else {
      $inst setDoNotTouch 1
      lappend ::held_for_repair $inst
    }
  }
}

proc release_after_repair {} {
  foreach object $::held_for_repair {
    $object setDoNotTouch 0
  }
  set restored 0
  dict for {name master} $::freed_masters {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 233 "repair removed release 1.0's $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
  return $restored
}

# every placed cell but the given ones held during a legalization
proc lock_except {free} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
