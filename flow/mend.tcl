# Mend stage: the DRV stage's routed database is checked for open nets and
# for via cuts of two nets close enough to read as one, and the nets found
# are routed again, until a check finds none (up to MEND_ROUNDS routes).
#
# Open nets: the router's incremental runs rip up kept nets to make room and
# must join them again. In R18's second ECO round it left three clock tree
# nets in two pieces each while its own connectivity check passed; the
# extraction found them (partially unannotated drivers), and so did
# sign-off. Close cuts: see flow/close_cuts.py.
#
# The router rips up kept nets with a non-default rule (the clock trunk and
# tree nets, rule trunk) and can leave them in pieces without noticing: a
# route of R18's five faulty nets alone left 33 such nets open that had been
# whole before. So every route of this stage clears the wires of all nets
# with a non-default rule too, and the router lays them out afresh, as it
# did without a fault for the 36 it cleared in R18's second ECO round.
#
# Each check and each route runs in a process of its own (flow/mend_check.tcl,
# flow/close_cuts.py, flow/eco_route.tcl), on a saved database; this session
# reads the DRV stage's database only to name the nets of a route's log.
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
set dir $::env(BUILD)/mend
set out $dir/$::env(DESIGN).odb
file mkdir $dir
file delete $out
read_db $::env(BUILD)/drv/$::env(DESIGN).odb
set rule_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend rule_nets [$net getName]
  }
}

# the nets that a check finds on database db, with a line each for the report
proc mend_faults {db folder} {
  file mkdir $folder
  set log $folder/check.log
  if {[catch {exec env CHECK_DB=$db CHECK_DIR=$folder CHECK_NETS=$folder/nets.txt \
                openroad -no_init -no_splash -exit $::env(FLOW_DIR)/mend_check.tcl >& $log}]} {
    utl::error FLW 131 "the check of $db failed, see $log"
  }
  set cuts_log $folder/close_cuts.log
  if {[catch {exec openroad -python -no_init -no_splash $::env(FLOW_DIR)/close_cuts.py $db $folder/cuts.txt >& $cuts_log}] ||
      ![file exists $folder/cuts.txt]} {
    utl::error FLW 132 "the scan for close via cuts of $db failed, see $cuts_log"
  }
  set names {}
  set lines {}
  set fd [open $folder/nets.txt]
  foreach line [split [string trim [read $fd]] \n] {
    if {$line eq ""} continue
    if {![regexp {^(open|partial) (\S+)$} $line - kind name]} {
      utl::error FLW 133 "unread line in $folder/nets.txt: $line"
    }
    lappend names $name
    lappend lines "$kind: $name"
  }
  close $fd
  set fd [open $folder/cuts.txt]
  foreach line [split [string trim [read $fd]] \n] {
    if {$line eq ""} continue
    if {![regexp {^(\S+) (\S+) (\S+) ([0-9.]+) ([0-9.]+) ([0-9.]+)$} $line - layer a b gap x y]} {
      utl::error FLW 134 "unread line in $folder/cuts.txt: $line"
    }
    lappend names $a $b
    lappend lines "close cuts: $layer $a and $b, $gap um apart at ($x, $y) um"
  }
  close $fd
  return [list [lsort -unique $names] $lines]
}

# Route again the nets in the file cleared, from database in to out; a try
# that stops on more nets (flow/eco_procs.tcl, stopping_nets) adds them.
proc mend_route {in out folder cleared} {
  for {set try 1} {$try <= $::env(ECO_ROUTE_TRIES)} {incr try} {
    set log $folder/route_try$try.log
    set failed [catch {exec env ROUTE_IN=$in ROUTE_OUT=$out ROUTE_CLEARED=$cleared ROUTE_DIR=$folder \
                         openroad -no_init -no_splash -exit $::env(FLOW_DIR)/eco_route.tcl >& $log}]
    if {!$failed && [file exists $out]} {
      utl::info FLW 135 "routed in try $try, see $log"
      return
    }
    set fd [open $log]
    set text [read $fd]
    close $fd
    set names [stopping_nets $text]
    if {[llength $names] == 0} {
      utl::error FLW 136 "detailed route failed, and not on a pin without access or an open net, see $log"
    }
    utl::warn FLW 137 "try $try stopped on [llength $names] nets ([lrange $names 0 4]), which are routed again in the next"
    set fd [open $cleared a]
    foreach name $names {
      puts $fd $name
    }
    close $fd
  }
  utl::error FLW 138 "detailed route stopped $::env(ECO_ROUTE_TRIES) times"
}

set report [open $dir/mend.rpt w]
set db $::env(BUILD)/drv/$::env(DESIGN).odb
for {set round 0} {1} {incr round} {
  set folder $dir/check$round
  lassign [mend_faults $db $folder] names lines
  puts $report "check $round of [file tail $db]: [llength $lines] faults on [llength $names] nets"
  foreach line $lines {
    puts $report "  $line"
  }
  flush $report
  if {[llength $names] == 0} {
    break
  }
  if {$round >= $::env(MEND_ROUNDS)} {
    close $report
    utl::error FLW 139 "[llength $names] nets still faulty after $round routes (first: [lrange $names 0 4]), see $dir/mend.rpt"
  }
  utl::warn FLW 140 "check $round: [llength $lines] faults on [llength $names] nets, routed again with the [llength $rule_nets] nets of a non-default rule: [lrange $names 0 9]"
  set folder $dir/route[expr {$round + 1}]
  file mkdir $folder
  set cleared $folder/cleared.txt
  set fd [open $cleared w]
  puts $fd [join [lsort -unique [concat $names $rule_nets]] \n]
  close $fd
  mend_route $db $folder/$::env(DESIGN).odb $folder $cleared
  set db $folder/$::env(DESIGN).odb
}
close $report
file copy $db $out
utl::info FLW 141 "mended database from [file tail [file dirname $db]] after $round routes"
