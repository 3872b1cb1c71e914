# Names the cell that holds each gate of the antenna summary
# (scripts/antenna_gds/report.py), from the database that the GDS was
# streamed from: LOCATE_DB the database, SUMMARY the summary, LOCATED the
# output, one line a cell: the gate's worst ratio and rule (after "standing"
# for a gate that stands), instance, master and the nets on its input pins.
read_db $::env(LOCATE_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# cells in buckets of 20 um
set size [expr {20 * $units}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $size}]} {$bx <= [$box xMax] / $size} {incr bx} {
    for {set by [expr {[$box yMin] / $size}]} {$by <= [$box yMax] / $size} {incr by} {
      lappend buckets($bx,$by) $inst
    }
  }
}

set in [open $::env(SUMMARY)]
set out [open $::env(LOCATED) w]
set seen {}
set unplaced 0
foreach line [split [read $in] \n] {
  if {![regexp {^(standing )?gate in (\S+) at polygon: \(([^)]*)\): worst on (\S+), ratio (\S+) } $line -> standing cell points rule ratio]} continue
  set xs {}; set ys {}
  foreach point [split $points ";"] {
    lassign [split $point ,] x y
    lappend xs $x; lappend ys $y
  }
  set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 * $units)}]
  set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 * $units)}]
  set found ""
  if {[info exists buckets([expr {$x / $size}],[expr {$y / $size}])]} {
    foreach inst $buckets([expr {$x / $size}],[expr {$y / $size}]) {
      set box [$inst getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set found $inst
        break
      }
    }
  }
  if {$found eq ""} {
    puts $out "$ratio $rule in $cell at [expr {$x / double($units)}] [expr {$y / double($units)}]: no cell"
    incr unplaced
    continue
  }
  set name [$found getName]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set nets {}
  foreach iterm [$found getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $out "$standing$ratio $rule $name [[$found getMaster] getName] $nets"
}
close $out
puts "[dict size $seen] cells, $unplaced gates outside any cell"
