# Regional clock trees, planned level by level. Each tree has CTS_LEVELS
# levels of buffers below its tap, every level of one tree has the same
# fanout, and a leaf buffer drives at most CTS_FANOUT sinks, so that every
# sink of every region sits behind the same number of stages.

source $::env(FLOW_DIR)/channels.tcl

# A channel between two stacked SRAMs opens on one side only, so a clock net
# that joins a sink in the channel to a buffer above or below the stack has
# to go round by the mouth. The tree is therefore planned on points where a
# channel's sinks stand just outside its mouth: the levels above the leaves
# come out beside the stack, and a leaf buffer, placed at the real mean of
# its sinks, sits in the channel. Every net of the tree then reaches its
# channel by the mouth, and needs no channel buffer (R12: the channel split
# put up to five of them on the tree's nets, about 1.2 ns).
set ::tree_channels [sram_channels]

proc project_point {x y} {
  foreach channel $::tree_channels {
    lassign $channel - x0 y0 x1 y1 open shadow_x0 shadow_x1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 - 1.0 && $y <= $y1 + 1.0} {
      set outside [expr {$::env(MACRO_HALO) + 10.0}]
      if {$open eq "west"} {
        return [list [expr {$shadow_x0 - $outside}] $y]
      }
      return [list [expr {$shadow_x1 + $outside}] $y]
    }
  }
  return [list $x $y]
}

# sinks as {x y iterm real_x real_y}: the planning point, the pin
proc sink_points {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend points [list {*}[project_point $x $y] $iterm $x $y]
  }
  return $points
}

# Parts of near-equal count, each cut across the wider spread of its points.
# Within a tenth of the count either side of the even cut, the cut goes into
# the widest gap, so that a part does not straddle two clusters of sinks,
# as long as no part then holds more than capacity points.
proc split_points {points parts capacity} {
  if {$parts <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  set count [llength $points]
  set parts [expr {min($parts, $count)}]
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set first [expr {$parts / 2}]
  set even [expr {int(round($count * double($first) / $parts))}]
  set reach [expr {int($count / 10)}]
  set low [expr {max(1, $even - $reach, $count - ($parts - $first) * $capacity)}]
  set high [expr {min($count - 1, $even + $reach, $first * $capacity)}]
  set cut $even
  set widest -1.0
  for {set index $low} {$index <= $high} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest + 1e-6} {
      set widest $gap
      set cut $index
    }
  }
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first $capacity] \
    [split_points [lrange $sorted $cut end] [expr {$parts - $first}] $capacity]]
}

# fanout of one level, so that the levels below end in leaves of at most
# CTS_FANOUT sinks
proc level_fanout {count levels} {
  set leaves [expr {ceil(double($count) / $::env(CTS_FANOUT))}]
  set fanout [expr {int(ceil(pow($leaves, 1.0 / $levels) - 1e-9))}]
  return [expr {max(1, min($fanout, $::env(CTS_FANOUT)))}]
}

proc new_buffer {cell name x y driver} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  lassign [clear_of_macros $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $driver
  [$inst findITerm X] connect $net
  lappend ::tree_cells($::tree_region) $inst
  return $net
}

proc mean_point {points {first 0}} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point $first]}]
    set y [expr {$y + [lindex $point [expr {$first + 1}]]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# A level-one branch runs from the tap to its group through a chain of
# repeaters along an L, as many on every branch of every tree, so that the
# long first level is as deep everywhere and no wire is longer than the
# chain's spacing.
proc branch_chain {driver from to stages name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set run [expr {abs($x1 - $x0)}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set distance [expr {$length * $stage / double($stages + 1)}]
    if {$distance <= $run} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $distance}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $run)}]
    }
    set driver [new_buffer $::env(CTS_TREE_CELL) ${name}_r$stage $x $y $driver]
    lappend ::trunk_like_nets [$driver getName]
  }
  return $driver
}

proc grow_tree {driver points levels fanouts name} {
  if {$levels == 0} {
    foreach point $points {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $driver
    }
    lappend ::tree_leaves($::tree_region) $driver
    return
  }
  if {$levels == 1} {
    lappend ::tree_twigs($::tree_region) $driver
  }
  set cell [expr {$levels == 1 ? $::env(CTS_LEAF_CELL) : $::env(CTS_TREE_CELL)}]
  set index 0
  foreach group [split_points $points [lindex $fanouts 0] [part_capacity [lrange $fanouts 1 end]]] {
    # a leaf at its sinks, a buffer above it at the planning points
    lassign [mean_point $group [expr {$levels == 1 ? 3 : 0}]] x y
    set net [new_buffer $cell ${name}_$index $x $y $driver]
    grow_tree $net $group [expr {$levels - 1}] [lrange $fanouts 1 end] ${name}_$index
    incr index
  }
}

# The fanouts are set once for a whole tree from its sink count, so that the
# tree is the same at every branch.
proc plan_tree {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set points [sink_points $net]
  set fanouts {}
  set count [llength $points]
  for {set level $::env(CTS_LEVELS)} {$level > 0} {incr level -1} {
    set fanout [level_fanout $count $level]
    lappend fanouts $fanout
    set count [expr {ceil(double($count) / $fanout)}]
  }
  return [list $points $fanouts [split_points $points [lindex $fanouts 0] [part_capacity [lrange $fanouts 1 end]]]]
}

# sinks that one buffer of a level can hold, from the fanouts below it
proc part_capacity {fanouts} {
  set capacity $::env(CTS_FANOUT)
  foreach fanout $fanouts {
    set capacity [expr {$capacity * $fanout}]
  }
  return $capacity
}

# longest level-one branch, from a tap at (x, y)
proc longest_branch {plan x y} {
  set longest 0.0
  foreach group [lindex $plan 2] {
    lassign [mean_point $group] gx gy
    set longest [expr {max($longest, abs($gx - $x) + abs($gy - $y))}]
  }
  return $longest
}

proc build_tree {region net_name plan tap_location stages} {
  set net [[ord::get_db_block] findNet $net_name]
  lassign $plan points fanouts groups
  set ::tree_region $region
  set ::tree_cells($region) {}
  set ::tree_leaves($region) {}
  set ::tree_twigs($region) {}
  set name u_ctree_$region
  set index 0
  set cell [expr {$::env(CTS_LEVELS) == 1 ? $::env(CTS_LEAF_CELL) : $::env(CTS_TREE_CELL)}]
  foreach group $groups {
    lassign [mean_point $group] x y
    set driver [branch_chain $net $tap_location [list $x $y] $stages ${name}_$index]
    set child [new_buffer $cell ${name}_$index $x $y $driver]
    lappend ::trunk_like_nets [$child getName]
    grow_tree $child $group [expr {$::env(CTS_LEVELS) - 1}] [lrange $fanouts 1 end] ${name}_$index
    incr index
  }
  set strays [gather_strays $region]
  return [list [llength $points] $fanouts [llength $::tree_cells($region)] $strays]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc pin_point {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A region can hold a few registers far from the rest (the FFT's frame times
# among the front end's), and an equal cut can put one of them on a leaf
# whose other sinks lie a millimetre away. A sink farther than
# CTS_LEAF_REACH from its leaf moves to a leaf of its own next to it, hung on
# the region's nearest last-level buffer with room for one more, so that it
# keeps the same depth. An SRAM clock pin, whose load is several flops',
# gets a leaf of its own the same way.
proc gather_strays {region} {
  set strays {}
  foreach net $::tree_leaves($region) {
    lassign [inst_location [net_driver $net]] lx ly
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [pin_point $iterm] x y
        if {abs($x - $lx) + abs($y - $ly) > $::env(CTS_LEAF_REACH) || [[[$iterm getInst] getMaster] isBlock]} {
          lappend strays [list $x $y $iterm]
        }
      }
    }
  }
  set leaves {}
  foreach stray [lsort -real -index 0 $strays] {
    lassign $stray x y iterm
    set home ""
    foreach leaf $leaves {
      lassign $leaf net lx ly
      if {abs($x - $lx) + abs($y - $ly) <= $::env(CTS_LEAF_REACH) / 2.0 &&
          [llength [$net getITerms]] <= $::env(CTS_FANOUT)} {
        set home $net
        break
      }
    }
    if {$home eq ""} {
      set nearest ""
      set best 1e12
      foreach twig $::tree_twigs($region) {
        if {[llength [$twig getITerms]] > $::env(CTS_FANOUT)} {
          continue
        }
        lassign [inst_location [net_driver $twig]] tx ty
        lassign [project_point $x $y] px py
        set distance [expr {abs($px - $tx) + abs($py - $ty)}]
        if {$distance < $best} {
          set best $distance
          set nearest $twig
        }
      }
      if {$nearest eq ""} {
        utl::error FLW 64 "no last-level buffer of $region has room for a leaf near [pin_name $iterm]"
      }
      set home [new_buffer $::env(CTS_LEAF_CELL) u_ctree_${region}_stray[llength $leaves] $x $y $nearest]
      lappend leaves [list $home $x $y]
    }
    $iterm disconnect
    $iterm connect $home
  }

  # a leaf or last-level buffer left without loads goes
  foreach net [concat $::tree_leaves($region) $::tree_twigs($region)] {
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [net_driver $net]
      odb::dbNet_destroy $net
    }
  }
  return [list [llength $strays] [llength $leaves]]
}

# The tree builder's clk_adc tree may hang more than CTS_FANOUT branches on
# one buffer (R17: clkbuf_0_clk_adc_root drove 16, over the kit's fanout
# limit of 8, which sign-off's electrical check rejects). Each such net
# gets one more level: its loads are cut into parts of at most CTS_FANOUT,
# each behind a CTS_ROOT_BUF at the part's mean. Every load of the net
# gains the same stage, so the tree stays balanced below it.
proc limit_tree_fanout {net_name} {
  set block [ord::get_db_block]
  set nets [list [$block findNet $net_name]]
  set split 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set points {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [pin_point $iterm] x y
      lappend points [list $x $y $iterm]
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    if {[llength $points] <= $::env(CTS_FANOUT)} continue
    set parts [expr {int(ceil(double([llength $points]) / $::env(CTS_FANOUT)))}]
    if {$parts > $::env(CTS_FANOUT)} {
      utl::error FLW 47 "[$net getName] has [llength $points] loads, more than one level can take"
    }
    set index 0
    foreach group [split_points $points $parts $::env(CTS_FANOUT)] {
      lassign [mean_point $group] x y
      lassign [clear_of_macros $x $y] x y
      set name [$net getName]_split$index
      set pins [lmap point $group {set iterm [lindex $point 2]; \
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
      insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) -load_pins $pins \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      incr index
    }
    utl::info FLW 48 "[$net getName]: [llength $points] loads split behind $index buffers"
    incr split
  }
  return $split
}
