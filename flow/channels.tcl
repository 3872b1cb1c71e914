# SRAM channels: the gaps with rows between two SRAMs of one stack
#
# Each entry: name x0 y0 x1 y1 open shadow_x0 shadow_x1 (um), where open is
# east or west and the shadow is the x span of the whole stack.
proc sram_channels {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [ord::get_core_area] core_lx core_ly core_ux core_uy
  set halo $::env(MACRO_HALO)

  # stacks: SRAMs whose x spans overlap, each from south to north
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getName]]
    }
  }
  set stacks {}
  foreach box [lsort -real -index 1 $boxes] {
    lassign $box x0 y0 x1 y1
    set found -1
    for {set i 0} {$i < [llength $stacks]} {incr i} {
      foreach other [lindex $stacks $i] {
        lassign $other ox0 - ox1
        if {$x0 < $ox1 && $ox0 < $x1} { set found $i }
      }
    }
    if {$found < 0} {
      lappend stacks [list $box]
    } else {
      lset stacks $found [concat [lindex $stacks $found] [list $box]]
    }
  }

  set channels {}
  foreach stack $stacks {
    set shadow_x0 1e9
    set shadow_x1 -1e9
    foreach box $stack {
      set shadow_x0 [expr {min($shadow_x0, [lindex $box 0])}]
      set shadow_x1 [expr {max($shadow_x1, [lindex $box 2])}]
    }
    for {set i 1} {$i < [llength $stack]} {incr i} {
      lassign [lindex $stack [expr {$i - 1}]] ax0 ay0 ax1 ay1 aname
      lassign [lindex $stack $i] bx0 by0 bx1 by1 bname
      if {$by0 - $ay1 < 2 * $halo + 5.0} continue
      set x0 [expr {max($ax0, $bx0)}]
      set x1 [expr {min($ax1, $bx1)}]
      set open [expr {$core_ux - $x1 < 1.0 ? "west" : "east"}]
      lappend channels [list "$aname/$bname" $x0 $ay1 $x1 $by0 $open $shadow_x0 $shadow_x1]
    }
  }
  return $channels
}
