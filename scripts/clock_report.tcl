# Clock report of the routed slice: trunk latency to each regional gate,
# insertion and skew per region, clk_axi against clk_core at the crossing
# register pairs, clk_adc.
# Latencies are rise arrivals at the slow corner with extracted parasitics.
# The script exits with an error when a target is missed or a figure can't
# be measured.
source $::env(FLOW_DIR)/views.tcl
set db [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$::env(BUILD)/final/$::env(DESIGN).odb"}]
set out [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$::env(BUILD)/checks/clock.rpt"}]
file mkdir [file dirname $out]
read_db $db
design_settings
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# A routed database is extracted; an earlier one, named with
# CLOCK_PARASITICS=placement, gets estimated wires.
if {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  # Extraction alone leaves the timer without the wires: they count only
  # once read back from the SPEF. Without that the arrivals read about
  # 1.3 ns short of sign-off's on R7.
  extract_corners [file rootname $out].spef
}

# Properties read the command scene, which is made the slow corner's.
sta::set_cmd_scene [sta::find_scene slow]

set block [ord::get_db_block]
set report [open $out w]
set missed {}

proc fail {code message} {
  puts "CLOCK_REPORT FAIL $message"
  utl::error FLW $code $message
}

proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || $value > 1e6} {
    fail 80 "no clock arrival at $pin"
  }
  return $value
}

# register and SRAM clock pins below a net, through buffers and inverters
proc tree_sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

proc check {name value limit} {
  set verdict [expr {$value <= $limit ? "met" : "MISSED"}]
  puts $::report [format "%-44s %7.3f ns  limit %5.2f  %s" $name $value $limit $verdict]
  if {$verdict ne "met"} {
    lappend ::missed [list $name $value $limit]
  }
}

proc spread {pins} {
  set low 1e9
  set high -1e9
  set total 0.0
  foreach pin $pins {
    set value [arrival $pin]
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
    set total [expr {$total + $value}]
  }
  return [list $low $high [expr {$total / [llength $pins]}]]
}

# register clock pins of a clock, by instance
proc clock_pins {clock} {
  set found {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
    set name [get_full_name $pin]
    dict set found [string range $name 0 [string last / $name]-1] $name
  }
  return $found
}

# trunk: clk_core pin to each regional gate's clock pin
set gates {}
foreach region {bank fe eq mem} {
  set inst [$block findInst u_cg_$region.u_gate]
  if {$inst eq "NULL"} {
    fail 81 "regional gate u_cg_$region.u_gate not found"
  }
  dict set gates $region [arrival u_cg_$region.u_gate/CLK]
}
set trunk_low [tcl::mathfunc::min {*}[dict values $gates]]
set trunk_high [tcl::mathfunc::max {*}[dict values $gates]]
puts $report "clk_core trunk, pin to gate"
dict for {region value} $gates {
  check "trunk latency to u_cg_$region" $value 1.1
}
check "gate latency matching" [expr {$trunk_high - $trunk_low}] 0.2

# regions: insertion and skew over flops and SRAM clock pins
puts $report "\nclk_core regions, flops and SRAM clock pins"
set all_core {}
foreach region {bank fe eq mem} {
  set net [[$block findInst u_cg_$region.u_gate] findITerm GCLK]
  set pins [tree_sinks [$net getNet]]
  if {[llength $pins] == 0} {
    fail 82 "no sinks below u_cg_$region"
  }
  lassign [spread $pins] low high mean
  puts $report [format "%-6s %6d sinks  insertion %.3f to %.3f ns, mean %.3f" $region [llength $pins] $low $high $mean]
  check "insertion, $region" $high 2.7
  check "skew, $region" [expr {$high - $low}] 0.6
  lappend all_core {*}$pins
}
set free {}
foreach inst [$block getInsts] {
  if {[string match u_trunk_free* [$inst getName]]} {
    set free [tree_sinks [[$inst findITerm X] getNet]]
  }
}
if {[llength $free] == 0} {
  fail 83 "no ungated clk_core registers found below the ungated tap"
}
lassign [spread $free] low high mean
puts $report [format "%-6s %6d sinks  insertion %.3f to %.3f ns, mean %.3f" ungated [llength $free] $low $high $mean]
check "insertion, ungated" $high 2.7
check "skew, ungated" [expr {$high - $low}] 0.6
lappend all_core {*}$free
lassign [spread $all_core] low high core_mean
check "skew, all clk_core sinks" [expr {$high - $low}] 0.6

# clk_axi against clk_core, pair by pair
puts $report "\nclk_axi against clk_core"
set axi_root [[[$block findInst u_cmux_axi.u_mux] findITerm X] getNet]
set axi_pins [tree_sinks $axi_root]
if {[llength $axi_pins] == 0} {
  fail 84 "no clk_axi sinks"
}
lassign [spread $axi_pins] axi_low axi_high
puts $report [format "clk_axi %d sinks insertion %.3f to %.3f ns" [llength $axi_pins] $axi_low $axi_high]

set axi_clock_pins [clock_pins clk_axi]
set core_clock_pins [clock_pins clk_core]

# A pair is a register and any register of the other clock that reaches its
# D input through logic alone. Both directions are searched from the clk_axi
# side, whose cones are small.
set pairs {}
dict for {register clock_pin} $axi_clock_pins {
  set data [get_pins -quiet $register/D]
  if {[llength $data] == 0} {
    continue
  }
  foreach start [get_fanin -to $data -flat -startpoints_only] {
    set name [get_full_name $start]
    set launch [string range $name 0 [string last / $name]-1]
    if {[dict exists $core_clock_pins $launch]} {
      lappend pairs [list clk_core [dict get $core_clock_pins $launch] $clock_pin]
    }
  }
  foreach output [get_pins -of_objects [get_cells $register] -filter "direction == output"] {
    foreach end [get_fanout -from $output -flat -endpoints_only] {
      set name [get_full_name $end]
      set capture [string range $name 0 [string last / $name]-1]
      if {[string range $name end-1 end] eq "/D" && [dict exists $core_clock_pins $capture]} {
        lappend pairs [list clk_axi $clock_pin [dict get $core_clock_pins $capture]]
      }
    }
  }
}
if {[llength $pairs] == 0} {
  fail 87 "no register pairs found between clk_axi and clk_core"
}

# Launching registers that the RTL hands over. Into clk_core: the request
# toggle, the write flag, address bits 15:2 of the write and the read holding
# register (csr_regs never reads bits 1:0, so synthesis drops them), 32 bits
# of write data and 4 strobes. Into clk_axi: the response toggle, 32 bits of
# read data and the error flag. The walk also finds csr_regs' pending and
# reset outputs and the core reset synchronizer, which come on top.
set handed {clk_axi 66 clk_core 34}
set found {}
dict for {clock count} $handed {
  set launches {}
  set total 0
  foreach pair $pairs {
    if {[lindex $pair 0] eq $clock} {
      dict set launches [lindex $pair 1] 1
      incr total
    }
  }
  if {[dict size $launches] < $count} {
    fail 88 "$clock launches [dict size $launches] registers across, the RTL hands over $count"
  }
  lappend found $total [dict size $launches]
}
puts $report [format "crossing pairs %d from %d clk_axi registers, %d from %d clk_core registers" {*}$found]

set worst -1.0
foreach pair $pairs {
  lassign $pair clock launch capture
  set difference [expr {abs([arrival $launch] - [arrival $capture])}]
  if {$difference > $worst} {
    set worst $difference
    set worst_pair $pair
  }
}
lassign $worst_pair clock launch capture
set other [expr {$clock eq "clk_axi" ? "clk_core" : "clk_axi"}]
puts $report [format "worst pair %s (%s) %.3f ns to %s (%s) %.3f ns" \
  $launch $clock [arrival $launch] $capture $other [arrival $capture]]
check "clk_axi against clk_core, worst pair" $worst 0.3

# clk_adc
puts $report "\nclk_adc"
set adc_root [[[$block findInst u_cmux_adc.u_mux] findITerm X] getNet]
set adc_pins [tree_sinks $adc_root]
if {[llength $adc_pins] == 0} {
  fail 85 "no clk_adc sinks"
}
lassign [spread $adc_pins] low high mean
puts $report [format "clk_adc %d sinks insertion %.3f to %.3f ns" [llength $adc_pins] $low $high]
check "insertion, clk_adc" $high 1.5
check "skew, clk_adc" [expr {$high - $low}] 0.5

puts $report "\n[llength $missed] targets missed"
close $report
puts [read [open $out]]
foreach target $missed {
  lassign $target name value limit
  puts [format "CLOCK_REPORT FAIL %s %.3f ns, limit %.2f ns" $name $value $limit]
}
if {[llength $missed] > 0} {
  utl::error FLW 86 "[llength $missed] clock targets missed, see $out"
}
