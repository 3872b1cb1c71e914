# Spreading of the new cells before the detailed placer, in the manner of
# the cell shifting of analytic placers: the free room that release 1.0's
# held cells and the placement blockages leave is counted in bins, the bins
# that the new cells crowd widen by moving their edges toward emptier
# neighbours, one bin row and one bin column at a time, and the cells are
# drawn again to the mean of their nets with a pull toward where the shift
# put them. Each round moves a cell by less than a bin, so joined cells
# stay next to each other. Legalized from their targets straight away, the
# front end's new cone came out spread over some 200 um with its cells in no
# order: its 1,527 nets with only new pins had 91,000 um of half-perimeter
# after improve_placement, 60 um a net.

# free room of the rows, in um2 per bin, counting only gaps that a
# two-input gate fits in
proc spread_capacity {movable bin_x bin_y min_gap} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set ::spread_x0 [expr {[$core xMin] / double($dbu)}]
  set ::spread_y0 [expr {[$core yMin] / double($dbu)}]
  set ::spread_nx [expr {int(ceil(([$core xMax] - [$core xMin]) / double($dbu) / $bin_x))}]
  set ::spread_ny [expr {int(ceil(([$core yMax] - [$core yMin]) / double($dbu) / $bin_y))}]
  set ::spread_bin_x $bin_x
  set ::spread_bin_y $bin_y
  # rows by their lower edge
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
  set rows [lsort -integer -index 0 $rows]
  set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
  set row_base [lindex $rows 0 0]
  # obstacles in each row
  array set taken {}
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[dict exists $movable [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach box $obstacles {
    lassign $box x1 y1 x2 y2
    set first [expr {max(0, ($y1 - $row_base) / $row_height)}]
    set last [expr {($y2 - 1 - $row_base) / $row_height}]
    for {set r $first} {$r <= $last && $r < [llength $rows]} {incr r} {
      lappend taken($r) [list $x1 $x2]
    }
  }
  array set ::spread_cap {}
  set min_gap_dbu [expr {int($min_gap * $dbu)}]
  set index 0
  foreach row $rows {
    lassign $row y1 y2 x1 x2
    set r [expr {($y1 - $row_base) / $row_height}]
    set spans [expr {[info exists taken($r)] ? [lsort -integer -index 0 $taken($r)] : {}}]
    set cursor $x1
    set gaps {}
    foreach span $spans {
      lassign $span a b
      if {$a > $cursor} {
        lappend gaps [list $cursor [expr {min($a, $x2)}]]
      }
      set cursor [expr {max($cursor, $b)}]
    }
    if {$cursor < $x2} {
      lappend gaps [list $cursor $x2]
    }
    set by [expr {int((($y1 + $y2) / 2.0 / $dbu - $::spread_y0) / $bin_y)}]
    foreach gap $gaps {
      lassign $gap a b
      if {$b - $a < $min_gap_dbu} continue
      set ua [expr {$a / double($dbu) - $::spread_x0}]
      set ub [expr {$b / double($dbu) - $::spread_x0}]
      for {set bx [expr {int($ua / $bin_x)}]} {$bx * $bin_x < $ub && $bx < $::spread_nx} {incr bx} {
        set lo [expr {max($ua, $bx * $bin_x)}]
        set hi [expr {min($ub, ($bx + 1) * $bin_x)}]
        if {$hi > $lo} {
          set key $bx,$by
          if {![info exists ::spread_cap($key)]} {
            set ::spread_cap($key) 0.0
          }
          set ::spread_cap($key) [expr {$::spread_cap($key) + ($hi - $lo) * ($y2 - $y1) / double($dbu)}]
        }
      }
    }
  }
}


# fixed share of each bin: bin area less the free room
proc spread_utilization {demand_name} {
  upvar $demand_name demand
  array set util {}
  set bin_area [expr {$::spread_bin_x * $::spread_bin_y}]
  foreach key [array names demand] {
    set free [expr {[info exists ::spread_cap($key)] ? $::spread_cap($key) : 0.0}]
    if {$free < 0.05 * $bin_area} {
      set util($key) 10.0
    } else {
      set util($key) [expr {($bin_area - $free + $demand($key)) / ($bin_area * $::spread_target)}]
    }
  }
  return [array get util]
}

proc spread_util_of {key} {
  if {[info exists ::spread_util($key)]} {
    return $::spread_util($key)
  }
  set bin_area [expr {$::spread_bin_x * $::spread_bin_y}]
  set free [expr {[info exists ::spread_cap($key)] ? $::spread_cap($key) : 0.0}]
  if {$free < 0.05 * $bin_area} {
    return 10.0
  }
  return [expr {($bin_area - $free) / ($bin_area * $::spread_target)}]
}

# one shift along x (axis 0) or y (axis 1) of every bin line that holds a
# new cell
proc spread_shift {axis} {
  array unset ::spread_util
  array set demand {}
  array set line {}
  dict for {name point} $::spread_pos {
    lassign [spread_bin_of $point] bx by
    set key $bx,$by
    if {![info exists demand($key)]} {
      set demand($key) 0.0
    }
    set demand($key) [expr {$demand($key) + [dict get $::spread_area $name]}]
    lappend line([expr {$axis == 0 ? $by : $bx}]) $name
  }
  array set ::spread_util [spread_utilization demand]
  set width [expr {$axis == 0 ? $::spread_bin_x : $::spread_bin_y}]
  set origin [expr {$axis == 0 ? $::spread_x0 : $::spread_y0}]
  set count [expr {$axis == 0 ? $::spread_nx : $::spread_ny}]
  set delta 1.5
  foreach index [array names line] {
    # bins of this line from the first to the last that hold a cell, one
    # more on each side
    set lo $count
    set hi -1
    foreach name $line($index) {
      set b [lindex [spread_bin_of [dict get $::spread_pos $name]] $axis]
      set lo [expr {min($lo, $b)}]
      set hi [expr {max($hi, $b)}]
    }
    set lo [expr {max(0, $lo - 2)}]
    set hi [expr {min($count - 1, $hi + 2)}]
    set util {}
    for {set b $lo} {$b <= $hi} {incr b} {
      lappend util [spread_util_of [expr {$axis == 0 ? "$b,$index" : "$index,$b"}]]
    }
    # new edges; the outer edges stay
    set edges [list [expr {$origin + $lo * $width}]]
    for {set b [expr {$lo + 1}]} {$b <= $hi} {incr b} {
      set u_left [lindex $util [expr {$b - 1 - $lo}]]
      set u_right [lindex $util [expr {$b - $lo}]]
      set left_edge [expr {$origin + ($b - 1) * $width}]
      set right_edge [expr {$origin + ($b + 1) * $width}]
      lappend edges [expr {($left_edge * ($u_right + $delta) + $right_edge * ($u_left + $delta)) / ($u_left + $u_right + 2 * $delta)}]
    }
    lappend edges [expr {$origin + ($hi + 1) * $width}]
    foreach name $line($index) {
      set point [dict get $::spread_pos $name]
      set v [lindex $point $axis]
      set b [lindex [spread_bin_of $point] $axis]
      set start [expr {$origin + $b * $width}]
      set a [lindex $edges [expr {$b - $lo}]]
      set z [lindex $edges [expr {$b - $lo + 1}]]
      set v [expr {$a + ($v - $start) / $width * ($z - $a)}]
      dict set ::spread_pos $name [lreplace $point $axis $axis $v]
    }
  }
}

# the new cells drawn to the mean of their nets (links as place.tcl builds
# them), each pulled toward its anchor with the given weight; each cell's
# new place is used at once and over-relaxed, since plain averaging needs
# as many rounds as the square of a cone's depth to settle
proc spread_draw {rounds weight} {
  set omega $::spread_omega
  for {set round 0} {$round < $rounds} {incr round} {
    dict for {name entries} $::links {
      if {![dict exists $::spread_pos $name]} continue
      set x 0.0
      set y 0.0
      set total 0.0
      foreach entry $entries {
        lassign $entry others points
        set px 0.0
        set py 0.0
        set n 0
        foreach other $others {
          lassign [dict get $::spread_pos $other] ox oy
          set px [expr {$px + $ox}]
          set py [expr {$py + $oy}]
          incr n
        }
        foreach point $points {
          set px [expr {$px + [lindex $point 0]}]
          set py [expr {$py + [lindex $point 1]}]
          incr n
        }
        if {$n > 0} {
          set x [expr {$x + $px / $n}]
          set y [expr {$y + $py / $n}]
          set total [expr {$total + 1.0}]
        }
      }
      if {[dict exists $::spread_anchor $name]} {
        lassign [dict get $::spread_anchor $name] ax ay
        set x [expr {$x + $weight * $ax}]
        set y [expr {$y + $weight * $ay}]
        set total [expr {$total + $weight}]
      }
      if {$total > 0} {
        lassign [dict get $::spread_pos $name] cx cy
        dict set ::spread_pos $name [list [expr {$cx + $omega * ($x / $total - $cx)}] [expr {$cy + $omega * ($y / $total - $cy)}]]
      }
    }
  }
}

# overflow: the share of the new cells' area above the bins' room
proc spread_overflow {} {
  array set demand {}
  dict for {name point} $::spread_pos {
    set key [join [spread_bin_of $point] ,]
    if {![info exists demand($key)]} {
      set demand($key) 0.0
    }
    set demand($key) [expr {$demand($key) + [dict get $::spread_area $name]}]
  }
  set over 0.0
  set total 0.0
  foreach key [array names demand] {
    set free [expr {[info exists ::spread_cap($key)] ? $::spread_cap($key) * $::spread_target : 0.0}]
    set over [expr {$over + max(0.0, $demand($key) - $free)}]
    set total [expr {$total + $demand($key)}]
  }
  return [expr {$over / $total}]
}

# insts: the new cells; targets: dict name -> {x y} in um. Returns the
# spread positions.
proc spread_cells_out {insts targets bin target rounds passes omega settle} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set movable [dict create]
  set ::spread_area [dict create]
  foreach inst $insts {
    dict set movable [$inst getName] 1
    set master [$inst getMaster]
    dict set ::spread_area [$inst getName] [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set ::spread_target $target
  spread_capacity $movable $bin $bin 2.0
  set ::spread_pos [dict create]
  foreach inst $insts {
    dict set ::spread_pos [$inst getName] [dict get $targets [$inst getName]]
  }
  set ::spread_anchor [dict create]
  set ::spread_omega $omega
  spread_draw $settle 0.0
  utl::info FLW 241 [format "spreading: overflow %.3f at the targets" [spread_overflow]]
  for {set round 1} {$round <= $rounds} {incr round} {
    for {set pass 0} {$pass < $passes} {incr pass} {
      spread_shift 0
      spread_shift 1
    }
    set ::spread_anchor $::spread_pos
    spread_draw 20 [expr {0.2 * $round}]
    set overflow [spread_overflow]
    if {$round % 10 == 0} {
      utl::info FLW 242 [format "spreading: round %d, overflow %.3f" $round $overflow]
    }
  }
  # the last shift is kept as it is
  spread_shift 0
  spread_shift 1
  utl::info FLW 243 [format "spreading: overflow %.3f after %d rounds" [spread_overflow] $rounds]
  return $::spread_pos
}

proc spread_bin_of {point} {
  lassign $point x y
  set bx [expr {min($::spread_nx - 1, max(0, int(($x - $::spread_x0) / $::spread_bin_x)))}]
  set by [expr {min($::spread_ny - 1, max(0, int(($y - $::spread_y0) / $::spread_bin_y)))}]
  return [list $bx $by]
}
