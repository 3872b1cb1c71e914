# Antenna repair of the ECO's routes, with every other wire held: a diode
# beside each gate pin that check_antennas reports over the ratio, placed
# with every other cell held, and the diodes' nets routed again by
# route_held. repair_antennas stopped with signal 11 (in setDiodeLoc) on the
# routed ECO database in run E6, so the diodes are put in here.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
if {$diode_master eq "NULL"} {
  utl::error FLW 295 "no antenna cell $::env(ANTENNA_CELL)"
}

# gate pins over the ratio in a check_antennas report: {net inst pin} each
proc antenna_pins {report} {
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set pins {}
  set net ""
  set pin ""
  foreach line $lines {
    if {[regexp {^Net: (\S+)$} $line - name]} {
      set net $name
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) \(} $line - inst_name pin_name]} {
      set pin [list $net $inst_name $pin_name]
    } elseif {[string match *(VIOLATED)* $line]} {
      if {$pin eq ""} {
        utl::error FLW 296 "a violation in $report before any pin: $line"
      }
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set report $::env(BUILD)/eco/antenna_before.rpt
set antenna_nets [check_antennas -report_file $report]
utl::info FLW 291 "$antenna_nets nets over the antenna ratio after detailed route"
set diode_count 0
for {set round 1} {$antenna_nets > 0 && $round <= $::env(ANTENNA_ITERATIONS)} {incr round} {
  set pins [antenna_pins $report]
  if {[llength $pins] == 0} {
    utl::error FLW 297 "$antenna_nets nets over the ratio, but no violated pin read from $report"
  }
  global_route -start_incremental
  remove_fillers
  set free [dict create]
  set changed [dict create]
  foreach entry $pins {
    lassign $entry net_name inst_name pin_name
    set net [$block findNet $net_name]
    set inst [$block findInst $inst_name]
    if {$net eq "NULL" || $inst eq "NULL"} {
      utl::error FLW 298 "antenna report names $net_name at $inst_name/$pin_name, which the database lacks"
    }
    set diode [odb::dbInst_create $block $diode_master eco1_antenna_$diode_count]
    incr diode_count
    [$diode findITerm A] connect $net
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    dict set free [$diode getName] 1
    dict set changed $net_name 1
  }
  set locked [lock_except $free]
  detailed_placement
  unlock $locked
  foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental {*}$congestion
  check_guides
  filler_placement $::env(FILL_CELLS)
  global_connect
  set released [route_changes $::env(BUILD)/eco/antenna_round$round]
  set report $::env(BUILD)/eco/antenna.rpt
  set antenna_nets [check_antennas -report_file $report]
  utl::info FLW 293 "antenna round $round: [llength $pins] diodes on [dict size $changed] nets, [llength $released] held nets routed again, $antenna_nets nets over the ratio"
}

# The fill goes, whether or not a round ran: each caller places it again
# after this, and filler_placement does not remove fill that is there (run
# E7 stopped on 703,478 overlapping fill cells).
remove_fillers

# Nets still over the ratio are left for sign-off's antenna check to report.
if {$antenna_nets > 0} {
  utl::warn FLW 294 "$antenna_nets nets over the antenna ratio after $::env(ANTENNA_ITERATIONS) rounds, see $report"
}
