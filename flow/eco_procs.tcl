# Procedures of the ECO rounds on the routed database: extraction apart,
# and routing of only the nets that a repair changed

# Extraction of a saved database in a process of its own (flow/extract.tcl),
# read back for each corner
proc extract_apart {db spef} {
  set log [file rootname $spef]_extract.log
  if {[catch {exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit \
               $::env(FLOW_DIR)/extract.tcl >& $log}]} {
    utl::error FLW 110 "extraction of $db failed, see $log"
  }
  foreach corner {slow fast} {
    set scaled [file rootname $spef]_$corner.spef
    if {![file exists $scaled]} {
      utl::error FLW 111 "no $scaled after the extraction, see $log"
    }
    read_spef -corner $corner $scaled
  }
}

# A net's signature: its pins, with each pin's cell, master, place and
# orientation. A net whose signature changes has lost its wire's worth.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend items "port [$bterm getName]"
    }
    dict set signatures [$net getName] [lsort $items]
  }
  return $signatures
}

# cells by name with their masters, for lock_unchanged
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Every placed cell that was there before with the same master is locked,
# so that a legalization moves only new and resized cells. Returns the
# locked cells for unlock.
proc lock_unchanged {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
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

# Wires of the nets whose signature changed, and of new nets, go; every
# other wire stays for the router to keep. Returns the names of the nets
# left to route.
proc clear_changed_wires {before} {
  set after [net_signatures]
  set changed {}
  dict for {name signature} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $signature} continue
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength $signature] > 1} {
      lappend changed $name
    }
  }
  return $changed
}

# every net with two pins or more has a global route
proc check_guides {} {
  set missing {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing] > 0} {
    utl::error FLW 112 "[llength $missing] nets without a global route, first [lrange $missing 0 4]"
  }
}

# worst slack of a corner, setup (max) or hold (min)
proc worst_slack {corner min_max} {
  set path [lindex [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    utl::error FLW 113 "no $min_max path at the $corner corner"
  }
  return [get_property $path slack]
}

# Cells that abut a new or moved cell in its row get their pin access
# worked out again by the router, which can find none for a pin under a
# kept wire and stop (DRT-1231, R18's first ECO round: cfg_chan_bin[8]_reg/SCD).
# Their signal nets lose their wires too. Returns the count of nets.
proc clear_neighbour_wires {masters} {
  set block [ord::get_db_block]
  set rows [dict create]
  set moved {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend moved $inst
    }
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set cleared 0
  foreach inst $moved {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} continue
    foreach item [dict get $rows [$box yMin]] {
      lassign $item x0 x1 other
      if {$other eq $inst || $x1 < [$box xMin] - 2 * $site || $x0 > [$box xMax] + 2 * $site} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
  }
  return $cleared
}

# Detailed route of the nets without wires and antenna repair, in a process
# of its own (flow/eco_route.tcl) that reads the saved database. The router
# keeps every wire that is there, and works out pin access only for the
# cells near changes. When it then rips up a kept net to make room, it can
# stop on one of that net's pins without an access point (DRT-1231), and a
# session in which it stopped keeps the partial routes: R18's first round
# routed again in the same session and was left with 2,370 violations
# through all 64 iterations. So each try starts from the saved database,
# with the nets of every pin that stopped a try before cleared of wires
# (listed in FOLDER/cleared.txt), up to ECO_ROUTE_TRIES tries.
proc route_apart {in out folder} {
  set cleared $folder/cleared.txt
  close [open $cleared w]
  file delete $out
  for {set try 1} {$try <= $::env(ECO_ROUTE_TRIES)} {incr try} {
    set log $folder/route_try$try.log
    set failed [catch {exec env ROUTE_IN=$in ROUTE_OUT=$out ROUTE_CLEARED=$cleared ROUTE_DIR=$folder \
                         openroad -no_init -no_splash -exit $::env(FLOW_DIR)/eco_route.tcl >& $log}]
    if {!$failed && [file exists $out]} {
      utl::info FLW 118 "routed in try $try, see $log"
      return
    }
    set fd [open $log]
    set text [read $fd]
    close $fd
    set names [stopping_nets $text]
    if {[llength $names] == 0} {
      utl::error FLW 114 "detailed route failed, and not on a pin without access or an open net, see $log"
    }
    utl::warn FLW 115 "try $try stopped on [llength $names] nets ([lrange $names 0 4]), which are routed again in the next"
    set fd [open $cleared a]
    foreach name $names {
      puts $fd $name
    }
    close $fd
  }
  utl::error FLW 116 "detailed route stopped $::env(ECO_ROUTE_TRIES) times"
}

# Nets that stopped a try: the net of a pin without an access point
# (DRT-1231), and the nets that the router's last connectivity check found
# open (DRT-0206; R18's second round: 35 clock tree nets, ripped up to make
# room and not joined again). Its lines interleave from several threads, so
# every word of them that names a net counts.
proc stopping_nets {text} {
  set block [ord::get_db_block]
  set names {}
  foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    # the log names cells as the database does, brackets escaped
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 117 "no cell of pin $pin in the database"
    }
    lappend names [[[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet] getName]
  }
  foreach line [split $text \n] {
    if {[string first "pin not visited" $line] < 0} continue
    foreach word [regexp -all -inline {\S+} $line] {
      set net [$block findNet $word]
      if {$net ne "NULL"} {
        lappend names [$net getName]
      }
    }
  }
  return [lsort -unique $names]
}
