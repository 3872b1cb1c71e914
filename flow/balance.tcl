# Trunk balance after the regional trees: delay stages in front of the early
# taps, so that every region's registers see the latest region's mean clock
# arrival, and clk_axi reaches its registers close to the clk_core registers
# that they exchange data with

source $::env(FLOW_DIR)/clock_procs.tcl

# The stages of a gated region go between its gate and its tap buffer, so
# that the gates stay matched on the trunk and early for their enables.
set taps [dict create free [list $free_buffer/A $free_net]]
foreach region {bank fe eq mem} {
  set gated [get_full_name [get_nets -of_objects [get_pins u_cg_$region.u_gate/GCLK]]]
  set loads [sinks_of [[ord::get_db_block] findNet $gated]]
  if {[llength $loads] != 1} {
    utl::error FLW 63 "u_cg_$region drives [llength $loads] pins, expected its tap buffer alone"
  }
  dict set taps $region [list [pin_name [lindex $loads 0]] $gated]
}
dict for {region tap} $taps {
  dict set sinks $region [tree_sinks [lindex $tap 1]]
}

set report [open $::env(BUILD)/cts/balance.rpt w]
for {set round 1} {$round <= $::env(BALANCE_ROUNDS)} {incr round} {
  set latest 0.0
  dict for {region pins} $sinks {
    dict set means $region [mean_arrival $pins]
    set latest [expr {max($latest, [dict get $means $region])}]
  }
  set added 0
  dict for {region mean} $means {
    set count [expr {int(floor(($latest - $mean) / $::env(BALANCE_STAGE_NS)))}]
    puts $report [format "round %d %-5s %5d sinks mean %.3f ns, %d stages" $round $region \
      [llength [dict get $sinks $region]] $mean $count]
    if {$count > 0} {
      add_stages [lindex [dict get $taps $region] 0] $count
      incr added $count
    }
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}

# The tree builder gives the SRAMs a tree of their own, which comes out well
# ahead of the registers' trees, so each SRAM clock pin gets stages of its own
# up to the registers' mean.
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sram_pins [pin_name $iterm]
    }
  }
}
foreach pin $sram_pins {
  set early [get_property [get_pins $pin] arrival_max_rise]
  set count [expr {int(floor(($latest - $early) / $::env(BALANCE_STAGE_NS)))}]
  puts $report [format "%-32s %.3f ns, %d stages" $pin $early $count]
  if {$count > 0} {
    add_stages $pin $count
  }
}
estimate_parasitics -placement

# clk_axi against clk_core at the register pairs that cross between them: a
# clk_axi register and any clk_core register that reaches its D input, or
# that it reaches, through logic alone. The stages go in front of the root
# buffer that the tree builder leaves on the mux output, and their count is
# the one that gives the smallest worst difference of clock arrival over the
# pairs, at BALANCE_STAGE_NS a stage.
set axi_root [[sta::sta_to_db_pin [get_pins u_cmux_axi.u_mux/X]] getNet]
set axi_sinks [tree_sinks [$axi_root getName]]
set axi_loads [sinks_of $axi_root]
if {[llength $axi_loads] != 1} {
  utl::error FLW 61 "clk_axi root drives [llength $axi_loads] pins, expected the tree's root buffer alone"
}

# The database escapes the brackets of bus names and the timing graph does
# not, so registers are matched by their names without escapes.
proc register_of {pin} {
  return [string map {\\ {}} [string range $pin 0 [string last / $pin]-1]]
}

set core_clock_pins {}
dict for {region pins} $sinks {
  foreach pin $pins {
    dict set core_clock_pins [register_of $pin] $pin
  }
}
set pairs {}
foreach clock_pin $axi_sinks {
  set register [string range $clock_pin 0 [string last / $clock_pin]-1]
  set data [get_pins -quiet $register/D]
  if {[llength $data] > 0} {
    foreach start [get_fanin -to $data -flat -startpoints_only] {
      set launch [register_of [get_full_name $start]]
      if {[dict exists $core_clock_pins $launch]} {
        lappend pairs [list $clock_pin [dict get $core_clock_pins $launch]]
      }
    }
  }
  foreach output [get_pins -quiet -of_objects [get_cells -quiet $register] -filter "direction == output"] {
    foreach end [get_fanout -from $output -flat -endpoints_only] {
      set name [get_full_name $end]
      if {[string range $name end-1 end] eq "/D" && [dict exists $core_clock_pins [register_of $name]]} {
        lappend pairs [list $clock_pin [dict get $core_clock_pins [register_of $name]]]
      }
    }
  }
}
if {[llength $pairs] == 0} {
  utl::error FLW 64 "no register pairs found between clk_axi and clk_core"
}

# The crossing clk_core registers come off leaves across the ungated tree, so
# each leaf that drives one gets stages in front of it up to the latest of
# them, and clk_axi then meets the whole set.
set crossing_core {}
foreach pair $pairs {
  dict set crossing_core [lindex $pair 1] [get_property [get_pins [lindex $pair 1]] arrival_max_rise]
}
set core_latest [tcl::mathfunc::max {*}[dict values $crossing_core]]
set leaves {}
dict for {pin arrival} $crossing_core {
  set driver NULL
  foreach iterm [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set input [pin_name [[$driver getInst] findITerm A]]
  if {![dict exists $leaves $input] || [dict get $leaves $input] < $arrival} {
    dict set leaves $input $arrival
  }
}
set leaf_stages 0
dict for {input latest} $leaves {
  set count [expr {int(floor(($core_latest - $latest) / $::env(BALANCE_STAGE_NS)))}]
  if {$count > 0} {
    add_stages $input $count
    incr leaf_stages $count
  }
}
puts $report [format "clk_core crossing registers %d on %d leaves, latest %.3f ns, %d stages in front of the leaves" \
  [dict size $crossing_core] [dict size $leaves] $core_latest $leaf_stages]
if {$leaf_stages > 0} {
  estimate_parasitics -placement
}

proc worst_pair {pairs shift} {
  set worst 0.0
  foreach pair $pairs {
    lassign $pair axi core
    set gap [expr {abs([get_property [get_pins $axi] arrival_max_rise] + $shift - [get_property [get_pins $core] arrival_max_rise])}]
    set worst [expr {max($worst, $gap)}]
  }
  return $worst
}

set best_count 0
set best_worst [worst_pair $pairs 0.0]
puts $report [format "clk_axi %d sinks, %d pairs with clk_core, worst difference %.3f ns" \
  [llength $axi_sinks] [llength $pairs] $best_worst]
for {set count 1} {$count <= $::env(BALANCE_MAX_STAGES)} {incr count} {
  set worst [worst_pair $pairs [expr {$count * $::env(BALANCE_STAGE_NS)}]]
  if {$worst < $best_worst} {
    set best_count $count
    set best_worst $worst
  }
}
puts $report [format "clk_axi %d stages, %.3f ns expected" $best_count $best_worst]
if {$best_count > 0} {
  add_stages [pin_name [lindex $axi_loads 0]] $best_count
  estimate_parasitics -placement
  puts $report [format "clk_axi worst difference %.3f ns after" [worst_pair $pairs 0.0]]
}
close $report
