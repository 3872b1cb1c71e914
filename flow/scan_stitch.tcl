# Scan chains by location. The flops are cut into as many vertical strips as
# there are chains, and each strip is walked in columns, down one and up the
# next. Within a chain the flops go by clock domain, with a lockup latch
# where the domain changes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# root clock port of a net, through buffers, clock gates and the scan muxes
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set roots {}
  foreach bterm [$net getBTerms] {
    lappend roots [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      set pin [[$input getMTerm] getName]
      if {[$input isInputSignal] && $pin ni {S GATE SCE} && [$input getNet] ne "NULL"} {
        lappend roots {*}[clock_root [$input getNet]]
      }
    }
  }
  set clock_roots($net) [lsort -unique [lsearch -all -inline -not $roots scan_clk]]
  return $clock_roots($net)
}

# A synchronizer's first stage feeds only the next flop, so a chain may end
# only on a flop whose output also reaches other logic.
proc feeds_logic {flop} {
  set net [[$flop findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_sdfrbp* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc q_net {flop} {
  set iterm [$flop findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan_q]
    $iterm connect $net
  }
  return [$iterm getNet]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    set roots [clock_root [[$inst findITerm CLK] getNet]]
    if {[llength $roots] != 1} {
      utl::error FLW 30 "[$inst getName] has clock roots '$roots'"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $roots $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]

set chains $::env(SCAN_CHAINS)
set domain_order {clk_adc clk_axi clk_core}
set column_width [expr {int($::env(SCAN_COLUMN) * $dbu)}]
set length [expr {int(ceil([llength $flops] / double($chains)))}]
set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
set lockup [[ord::get_db] findMaster $::env(LOCKUP_CELL)]
set report [open $::env(BUILD)/place/scan_chains.rpt w]

for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set x_start [lindex $strip 0 2]

  # order: domain, column, then down or up the column by its parity
  set keyed {}
  foreach flop $strip {
    lassign $flop inst domain x y
    set column [expr {($x - $x_start) / $column_width}]
    set height [expr {$column % 2 == 0 ? -$y : $y}]
    lappend keyed [list [lsearch $domain_order $domain] $column $height $inst $domain]
  }
  set ordered [lsort -integer -index 2 $keyed]
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]

  # Neither the chain's tail nor the last flop of a domain, whose output
  # feeds a lockup latch, may be a synchronizer's first stage: each domain's
  # part of the chain ends on a flop that also feeds logic (R12: a lockup
  # latch after u_rsync_axi's first stage failed sign-off's crossings check).
  set segments {}
  foreach entry $ordered {
    set domain [lindex $entry 4]
    if {[llength $segments] == 0 || [lindex $segments end 0 4] ne $domain} {
      lappend segments [list $entry]
    } else {
      lset segments end [concat [lindex $segments end] [list $entry]]
    }
  }
  set ordered {}
  foreach segment $segments {
    set tail [expr {[llength $segment] - 1}]
    while {$tail >= 0 && ![feeds_logic [lindex $segment $tail 3]]} {
      incr tail -1
    }
    if {$tail < 0} {
      utl::error FLW 31 "chain $chain has no flop to end its [lindex $segment 0 4] part on"
    }
    set ordered [concat $ordered [lreplace $segment $tail $tail] [list [lindex $segment $tail]]]
  }

  # stitch from scan_in through SCD and Q
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set position 0
  foreach entry $ordered {
    lassign $entry - - - inst domain
    if {$previous ne "" && $domain ne $previous_domain} {
      set name "scan_lockup_${chain}_$position"
      set latch [odb::dbInst_create $block $lockup $name]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      set tie [odb::dbInst_create $block $tie_high ${name}_tie]
      $tie setLocation {*}[$previous getLocation]
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block ${name}_reset_b]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set source [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $source
      puts $report "$chain lockup $name"
    }
    [$inst findITerm SCD] connect $source
    set source [q_net $inst]
    set previous $inst
    set previous_domain $domain
    puts $report "$chain $position [$inst getName] $domain"
    incr position
  }

  # the chain's last Q takes scan_in's place at its scan_out gate
  set gate_input ""
  foreach iterm [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] {
    set gate [$iterm getInst]
    if {![string match sg13g2_and2* [[$gate getMaster] getName]]} {
      continue
    }
    foreach bterm [[[$gate findITerm X] getNet] getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        set gate_input $iterm
      }
    }
  }
  if {$gate_input eq ""} {
    utl::error FLW 32 "no scan_out gate for chain $chain"
  }
  $gate_input disconnect
  $gate_input connect $source
  utl::info FLW 33 "chain $chain: [llength $ordered] flops"
}
close $report
