# DRV stage: a buffer after each driver whose net is over a slew or
# capacitance limit on the extracted wires of the ECO stage's database, then
# a route of the changed nets and the same check on the result.
#
# repair_design places its buffers by its own estimate of each wire (the
# Steiner tree times the kit's capacitance per micron), and leaves a net
# that the estimate puts under the limit. In R20, net64575 from the hold
# cell hold64577 to the channel buffer chan_buf_1064821 is 881 um of Steiner
# tree, which the placement estimate reads as 170 fF against the 240 fF that the
# ECO rounds' margin aims at. Extracted after routing it was 307 fF, and
# 310.7 fF with the pin, over the Liberty limit of 300 fF. So this stage
# judges the extracted wires of the routed database, after every stage that
# adds cells or moves wires, and stops when a pin is still over a limit.
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl
set dir $::env(BUILD)/drv
set out $dir/$::env(DESIGN).odb
file mkdir $dir
file delete $out
set in $::env(BUILD)/eco/$::env(DESIGN).odb
read_db $in
design_settings
set block [ord::get_db_block]

# The check runs in a process of its own (flow/drv_check.tcl), since the
# extractor reorders the wires of the session that it runs in. Returns the
# pins over a limit as {kind pin limit value}. The flow's timer counts the
# antenna diodes as fanout; sign-off counts them as load only, so a fanout
# item is kept only when the loads without diodes are over the limit.
proc drv_violations {db folder} {
  file mkdir $folder
  set log $folder/check.log
  set report $folder/violators.rpt
  file delete $report
  if {[catch {exec env CHECK_DB=$db CHECK_DIR=$folder openroad -no_init -no_splash -exit \
                $::env(FLOW_DIR)/drv_check.tcl >& $log}] || ![file exists $report]} {
    utl::error FLW 150 "the check of $db failed, see $log"
  }
  set fd [open $report]
  set lines [split [read $fd] \n]
  close $fd
  set items {}
  set kind ""
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+(Slew|Fanout|Cap)\s+Slack$} $line]} continue
    if {[regexp {^max (slew|fanout|capacitance)$} $line - kind]} continue
    if {$kind eq "" || ![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]*)\s*\(VIOLATED\)$} $line - pin limit value]} {
      utl::error FLW 151 "unread line in $report: $line"
    }
    if {$kind eq "fanout"} {
      set loads 0
      foreach iterm [[[pin_iterm $pin] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [[ord::get_db] findMaster $::env(ANTENNA_CELL)]} {
          incr loads
        }
      }
      if {$loads <= $limit} continue
      set value $loads
    }
    lappend items [list $kind $pin $limit $value]
  }
  return $items
}

# the database's pin of a name that the timer prints
proc pin_iterm {pin} {
  set slash [string last / $pin]
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$slash < 0 || $inst eq "NULL"} {
    utl::error FLW 152 "no cell of pin $pin in the database"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 153 "pin $pin is not in the database or has no net"
  }
  return $iterm
}

proc report_items {fd title items} {
  puts $fd "$title: [llength $items] pins over a limit"
  foreach item $items {
    lassign $item kind pin limit value
    puts $fd "  $kind $pin $value against $limit"
  }
}

set report [open $dir/drv.rpt w]
set before [drv_violations $in $dir/before]
report_items $report "[file tail $in]" $before
flush $report
if {[llength $before] == 0} {
  close $report
  file copy $in $out
  utl::info FLW 154 "no pin over a limit, database passed on"
  exit
}

# the drivers of the nets over a limit
set drivers {}
foreach item $before {
  lassign $item kind pin
  if {$kind eq "fanout"} {
    utl::error FLW 155 "fanout of $pin over the limit without its diodes, which this stage does not split"
  }
  set net [[pin_iterm $pin] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    utl::error FLW 156 "net [$net getName] of $pin has no cell driver"
  }
  dict set drivers [$net getName] $driver
}

remove_fillers
set masters [cell_masters]
set signatures [net_signatures]
global_route -start_incremental

# The buffer goes beside the driver and takes every load, so that the
# driver sees one short wire and the buffer the long one.
set count 0
dict for {name driver} $drivers {
  incr count
  set location [[$driver getInst] getLocation]
  set nets [get_nets -quiet $name]
  if {[llength $nets] != 1} {
    utl::error FLW 157 "net $name not found by the timer"
  }
  insert_buffer -net $nets -buffer_cell $::env(DRV_BUFFER) -buffer_name drv_buf_$count -net_name drv_net_$count \
    -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
  puts $report "buffer drv_buf_$count ($::env(DRV_BUFFER)) after [[$driver getInst] getName]/[[$driver getMTerm] getName] on $name"
}
macro_diodes $::env(ANTENNA_CELL)

# only new cells move
set locked [lock_unchanged $masters]
detailed_placement
unlock $locked
lock_macro_diodes
set changed [clear_changed_wires $signatures]
set neighbours [clear_neighbour_wires $masters]
utl::info FLW 158 "[llength $changed] nets to route again and $neighbours of abutting cells"
global_route -end_incremental
check_guides
set violations [check_placement -verbose -report_file_name $dir/check_placement.rpt]
if {$violations > 0} {
  utl::error FLW 159 "$violations placement violations, see $dir/check_placement.rpt"
}
set misses [macro_diode_misses]
if {[llength $misses] > 0} {
  utl::error FLW 160 "[llength $misses] pins at the SRAMs' edges without their diode within reach (first: [lrange $misses 0 4])"
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $dir/unrouted.odb

route_apart $dir/unrouted.odb $dir/routed.odb $dir
set after [drv_violations $dir/routed.odb $dir/after]
report_items $report "after the route" $after
close $report
if {[llength $after] > 0} {
  utl::error FLW 161 "[llength $after] pins still over a limit after the route, see $dir/drv.rpt"
}
file copy $dir/routed.odb $out
