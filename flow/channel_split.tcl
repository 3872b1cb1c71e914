# Channel entry buffers.
#
# The SRAMs block Metal1 to Metal4, so no vertical layer crosses them, and a
# channel between two stacked SRAMs opens on one side only. A net that joins
# a channel to a pin in another channel of the same stack, or to a pin above
# or below the stack, has to leave by the channel's mouth and go round the
# stack. The global router's Steiner tree runs it straight across the SRAM
# instead, and its maze search, bounded near the net, finds no way round, so
# the net stays as overflow (R9: 178 nets, 2,779 of 3,119 overflows).
#
# For each such net and channel, a buffer at the channel's open end takes the
# pins inside the channel (or, where the driver is inside, the pins outside),
# so that every part of the net can reach the others round the stack. The
# buffers are kept from being removed by repair.

source $::env(FLOW_DIR)/channels.tcl

proc channel_split {report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo $::env(MACRO_HALO)

  # The buffers go in the channel's own rows at its open end, where they
  # find free sites. Placed outside, the legalizer pushed some of them past
  # the next SRAM, which the nets then crossed.
  set channels {}
  foreach channel [sram_channels] {
    lassign $channel name x0 y0 x1 y1 open shadow_x0 shadow_x1
    set ymid [expr {($y0 + $y1) / 2.0}]
    if {$open eq "west"} {
      set mouth [list [expr {$x0 + $halo + 5.0}] $ymid]
    } else {
      set mouth [list [expr {$x1 - $halo - 5.0}] $ymid]
    }
    lappend channels [list $name $x0 $y0 $x1 $y1 $mouth $shadow_x0 $shadow_x1]
  }

  set rpt [open $report_file w]
  puts $rpt "channels between stacked SRAMs (x0 y0 x1 y1, mouth), um"
  foreach channel $channels {
    lassign $channel name x0 y0 x1 y1 mouth
    puts $rpt [format "  %-40s %8.2f %8.2f %8.2f %8.2f  mouth %.2f %.2f" $name $x0 $y0 $x1 $y1 {*}$mouth]
  }
  if {[llength $channels] == 0} {
    close $rpt
    utl::error FLW 20 "no SRAM channel found"
  }

  # channel index of a point, -1 outside; SRAM pins lie on the edge, so
  # their points are taken a little into the channel
  proc ::channel_at {channels x y} {
    set i 0
    foreach channel $channels {
      lassign $channel - x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 - 1.0 && $y <= $y1 + 1.0} {
        return $i
      }
      incr i
    }
    return -1
  }

  proc ::channel_blocked {channels c pins} {
    lassign [lindex $channels $c] - - - - - - sx0 sx1
    foreach pin $pins {
      lassign $pin pc px
      if {$pc != $c && ($pc >= 0 || ($px >= $sx0 && $px <= $sx1))} {
        return 1
      }
    }
    return 0
  }

  set buffer_master $::env(CHANNEL_BUFFER)
  set buffers {}
  set count 0
  set clock_nets {}
  set skipped {}
  set nets {}
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ne "SIGNAL" && $type ne "CLOCK"} continue
    if {[$net isSpecial]} continue
    lappend nets $net
  }
  foreach net $nets {
    # pins: channel index, x, whether the pin drives, name
    set pins {}
    set driver_channel -2
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} continue
      } else {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
      set c [::channel_at $channels $x $y]
      set drives [$iterm isOutputSignal]
      if {$drives} { set driver_channel $c }
      lappend pins [list $c $x $drives "[$inst getName]/[[$iterm getMTerm] getName]" $y]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set drives [expr {[$bterm getIoType] eq "INPUT"}]
      if {$drives} { set driver_channel -1 }
      lappend pins [list [::channel_at $channels $x $y] $x $drives port:[$bterm getName] $y]
    }
    set used {}
    foreach pin $pins {
      set c [lindex $pin 0]
      if {$c >= 0 && [lsearch $used $c] < 0} { lappend used $c }
    }
    if {[llength $used] == 0} continue
    # channels whose pins need a way round: another channel's pin, or a pin
    # in the stack's shadow above or below it
    set split {}
    foreach c $used {
      if {[::channel_blocked $channels $c $pins]} { lappend split $c }
    }
    if {[llength $split] == 0} continue
    # The clock tree gets no channel buffer: its leaves in a channel are
    # planned from the mouth (flow/clock_tree.tcl), and a buffer here would
    # make the channel's sinks late (R12: up to five on one path, about
    # 1.2 ns). A clock net that still needs a way round is listed and left
    # to the router.
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets [$net getName]
      continue
    }
    set master $buffer_master
    # channels with loads only first, the driver's channel last
    set order {}
    foreach c $split { if {$c != $driver_channel} { lappend order $c } }
    if {[lsearch $split $driver_channel] >= 0} { lappend order $driver_channel }
    set net_name [$net getName]
    foreach c $order {
      if {![::channel_blocked $channels $c $pins]} continue
      set loads {}
      set port_load 0
      foreach pin $pins {
        lassign $pin pc - drives name
        if {$drives} continue
        if {($c == $driver_channel) != ($pc == $c)} {
          if {[string match port:* $name]} { set port_load 1 } else { lappend loads $name }
        }
      }
      if {$port_load || [llength $loads] == 0} {
        lappend skipped "$net_name ([lindex $channels $c 0])"
        continue
      }
      # pins by their names without the escapes, the net through its first load
      set load_pins [get_pins [lmap name $loads {string map {\\ {}} $name}]]
      if {[llength $load_pins] != [llength $loads]} {
        utl::error FLW 21 "found [llength $load_pins] of the [llength $loads] loads of $net_name"
      }
      set sta_net [get_nets -of_objects [lindex $load_pins 0]]
      set buffer_name chan_buf_$count
      # at the mouth, level with the net's pins in the channel, so that the
      # buffers spread over the mouth's rows
      lassign [lindex $channels $c] - - y0 - y1 mouth
      set level 0.0
      set inside 0
      foreach pin $pins {
        if {[lindex $pin 0] == $c} {
          set level [expr {$level + [lindex $pin 4]}]
          incr inside
        }
      }
      set level [expr {min(max($level / $inside, $y0 + $halo + 2.0), $y1 - $halo - 2.0)}]
      set location [list [lindex $mouth 0] $level]
      insert_buffer -buffer_cell $master -net $sta_net -load_pins $load_pins \
        -location $location -buffer_name $buffer_name -net_name chan_net_$count
      # insert_buffer adds a number to the names it is given, so the buffer
      # is found again as the new driver of the first load
      set new_net [get_nets -of_objects [lindex $load_pins 0]]
      set buffer [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction == output"]]
      if {[llength $buffer] != 1 || ![string match $buffer_name* [get_full_name $buffer]]} {
        utl::error FLW 22 "no channel buffer drives the loads of $net_name"
      }
      set buffer_name [get_full_name $buffer]
      lappend buffers $buffer
      incr count
      # the driver side of the net keeps its name, with the buffer's input
      # as a pin in the channel
      set moved {}
      foreach pin $pins {
        lassign $pin pc - drives name
        if {$drives || !(($c == $driver_channel) != ($pc == $c))} { lappend moved $pin }
      }
      lassign $location mx my
      set pins [concat $moved [list [list $c $mx 0 $buffer_name/A $my]]]
    }
  }
  # kept from repair only now, since a buffer can take later loads
  foreach buffer $buffers {
    set_dont_touch $buffer
  }
  set ::channel_buffers $buffers
  puts $rpt "channel entry buffers $count ($buffer_master)"
  puts $rpt "clock nets that need a way round, left to the router without a buffer: [llength $clock_nets]"
  foreach name $clock_nets { puts $rpt "  $name" }
  puts $rpt "nets left as they are (a port load or no load): [llength $skipped]"
  foreach name $skipped { puts $rpt "  $name" }
  close $rpt
  return $count
}
