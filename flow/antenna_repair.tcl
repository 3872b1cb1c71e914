# Antenna repair on the detailed routes, sourced after detailed_route, with
# its reports in ::antenna_dir

# A round puts diodes on the nets over the ratio and runs the router again.
# repair_antennas rips up only the nets that it changes, and the router
# keeps every other wire, so its first pass leaves hundreds of violations
# rather than the tens of thousands of a full route. The fill is out while
# the diodes are placed.
set antenna_nets [check_antennas -report_file $::antenna_dir/antenna_before.rpt]
utl::info FLW 95 "$antenna_nets nets over the antenna ratio after detailed route"
for {set round 1} {$antenna_nets > 0 && $round <= $::env(ANTENNA_ITERATIONS)} {incr round} {
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -droute_end_iter $::env(DRT_END_ITER) -output_drc $::antenna_dir/drc_antenna.rpt -verbose 1
  set antenna_nets [check_antennas -report_file $::antenna_dir/antenna.rpt]
  utl::info FLW 96 "antenna round $round: $antenna_nets nets over the ratio"
}

# Nets still over the ratio are left for sign-off's antenna check to report.
if {$antenna_nets > 0} {
  utl::warn FLW 97 "$antenna_nets nets over the antenna ratio after $::env(ANTENNA_ITERATIONS) rounds, see $::antenna_dir/antenna.rpt"
}
