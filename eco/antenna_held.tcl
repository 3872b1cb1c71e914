# Antenna repair of the ECO's routes, with every other wire held
set block [ord::get_db_block]
set antenna_nets [check_antennas -report_file $::env(BUILD)/eco/antenna_before.rpt]
utl::info FLW 291 "$antenna_nets nets over the antenna ratio after detailed route"
for {set round 1} {$antenna_nets > 0 && $round <= $::env(ANTENNA_ITERATIONS)} {incr round} {
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
  }
  set wires_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set wires_before [$net getName] [odb::dbWire_length [$net getWire]]
    }
  }
  # The nets that a round changes are routed again by route_held, in place
  # of the flow's detailed route of the whole block.
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)

  # nets with a new diode, and nets whose wires the repair removed or changed
  set changed [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
  dict for {name length} $wires_before {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [odb::dbWire_length $wire] != $length} {
      dict set changed $name 1
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  if {[dict size $changed] == 0} {
    utl::warn FLW 292 "antenna round $round changed no net"
    break
  }
  route_held [dict keys $changed] $::env(BUILD)/eco/antenna_round$round
  set antenna_nets [check_antennas -report_file $::env(BUILD)/eco/antenna.rpt]
  utl::info FLW 293 "antenna round $round: [dict size $changed] nets routed again, $antenna_nets nets over the ratio"
}

# Nets still over the ratio are left for sign-off's antenna check to report.
if {$antenna_nets > 0} {
  utl::warn FLW 294 "$antenna_nets nets over the antenna ratio after $::env(ANTENNA_ITERATIONS) rounds, see $::env(BUILD)/eco/antenna.rpt"
}
