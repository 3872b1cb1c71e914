# Detailed route and antenna repair of one ECO round, from the round's
# saved database (route_apart in flow/eco_procs.tcl)
source $::env(FLOW_DIR)/views.tcl
read_db $::env(ROUTE_IN)
design_settings
set block [ord::get_db_block]

# nets of pins that stopped an earlier try
set fd [open $::env(ROUTE_CLEARED)]
foreach name [split [read $fd] \n] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 119 "net $name to clear is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $fd

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
utl::info FLW 120 "$unrouted nets to route"
if {$unrouted > 0} {
  detailed_route -droute_end_iter $::env(DRT_END_ITER) -output_drc $::env(ROUTE_DIR)/drc.rpt -verbose 1
}

# antenna repair on the new routes
set ::antenna_dir $::env(ROUTE_DIR)
source $::env(FLOW_DIR)/antenna_repair.tcl
write_db $::env(ROUTE_OUT)
