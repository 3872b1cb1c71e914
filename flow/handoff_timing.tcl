# Constraints as closed, port budgets and timing models of one mode
#
# With MODEL_CORNER unset, the session loads the three corners and writes
# the mode's constraints, slack and port budgets. A timing model is written
# in a session of its own with MODEL_CORNER (slow, typ or fast) as the only
# corner loaded: with several loaded, the fast model can take the slow
# corner's clock-to-output, which would hide hold misses at the chip's top.
set_thread_count $::env(THREADS)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)
set mode $::env(MODE)
set corner_libs [dict create \
  slow [list $::env(SLOW_LIB) $::env(SRAM_SLOW_LIBS) max $::env(SLOW_CORNER)] \
  typ [list $::env(TYP_LIB) $::env(SRAM_TYP_LIBS) typ $::env(TYP_CORNER)] \
  fast [list $::env(FAST_LIB) $::env(SRAM_FAST_LIBS) min $::env(FAST_CORNER)]]
set model_corner [expr {[info exists ::env(MODEL_CORNER)] ? $::env(MODEL_CORNER) : ""}]
if {$model_corner eq ""} {
  set corners {slow typ fast}
} elseif {[dict exists $corner_libs $model_corner] && $mode eq "func"} {
  set corners [list $model_corner]
} else {
  utl::error FLW 116 "no timing model for corner '$model_corner' in mode $mode"
}

define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $corner_libs $corner] cell_lib sram_libs
  read_liberty -corner $corner $cell_lib
  foreach lib $sram_libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FINAL_DB)

proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::views/${::design}_rc_[lindex [dict get $::corner_libs $corner] 2].spef
  }
}

# The SDC picks its reference registers from the extracted clock arrivals,
# so the wires are read first. A load set after the SPEF is timed wrongly
# until the SPEF is read again, hence the second read.
read_parasitics
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(MODE_SDC)
set log [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^\[WARNING [^\n]*} $log]
if {[llength $warnings] > 0} {
  utl::error FLW 110 "[llength $warnings] warnings while reading $::env(MODE_SDC)"
}
set_propagated_clock [all_clocks]
read_parasitics

if {$model_corner eq ""} {
# constraints as closed
set sdc $views/${design}_$mode.sdc
write_sdc -no_timestamp -digits 4 $sdc

# slack, for the read-back to compare
set fd [open $views/log/slack_$mode.txt w]
foreach corner $corners {
  set setup [format %.4f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]]
  set hold [format %.4f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  puts $fd "$corner $setup $hold"
  puts "$mode $corner worst setup slack $setup ns, hold $hold ns"
}
close $fd

# port budgets
# Each port's delays as written, grouped by interface, with the mean clock
# arrival at the registers that a reference pin stands for.
set budgets {}
set references {}
set fd [open $sdc]
foreach line [split [read $fd] "\n"] {
  if {![regexp {^set_(input|output)_delay\s+(-?[0-9.]+)\s+(.*)\[get_ports \{([^\}]+)\}\]\s*$} $line - direction value options port]} {
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options - clock]} {
    utl::error FLW 111 "no clock on '$line'"
  }
  set reference "$clock at its pin"
  if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options - reference]} {
    dict set references $clock $reference
  }
  set sides [expr {[string match *-max* $options] ? "max" : [string match *-min* $options] ? "min" : "min max"}]
  regsub {\[[0-9]+\]$} $port {[*]} group
  foreach side $sides {
    dict set budgets [list $direction $group $clock $reference] $side $value
  }
}
close $fd
if {[dict size $budgets] == 0} {
  utl::error FLW 112 "no port delays found in $sdc"
}

set fd [open $views/${design}_${mode}_budgets.rpt w]
puts $fd "Port budgets of mode $mode, as closed on the final database"
puts $fd ""
puts $fd [format "%-6s %-24s %-9s %7s %7s  %s" direction ports clock min max "reference"]
foreach key [lsort -dictionary [dict keys $budgets]] {
  lassign $key direction group clock reference
  set values [dict get $budgets $key]
  set low [expr {[dict exists $values min] ? [dict get $values min] : "-"}]
  set high [expr {[dict exists $values max] ? [dict get $values max] : "-"}]
  puts $fd [format "%-6s %-24s %-9s %7s %7s  %s" $direction $group $clock $low $high $reference]
}
puts $fd ""
puts $fd "Mean clock arrival at the registers, ns"
puts $fd [format "%-9s %8s %8s %8s  %s" clock {*}$corners "reference pin"]
dict for {clock reference} $references {
  set means {}
  foreach corner $corners {
    lappend means [format %.3f [mean_clock_arrival $clock $corner]]
  }
  puts $fd [format "%-9s %8s %8s %8s  %s" $clock {*}$means $reference]
}
close $fd
exit
}

# timing model of one corner, func only
# The inputs' driving cell would count into every arc of the model, and the
# chip's timer adds its own driver, so the model is written without it. The
# writer gives the supply ports as plain input pins, which are made supply
# pins so that the chip's timer does not see two unconstrained inputs; the
# nominal conditions are set from the corner's own cell library.
set_drive 0 [all_inputs]
foreach corner $corners {
  lassign [dict get $corner_libs $corner] cell_lib - - name
  set lib $views/${design}_$name.lib
  write_timing_model -scene $corner -library_name ${design}_$name -cell_name $design $lib
  set fd [open $cell_lib]
  set header [read $fd 20000]
  close $fd
  set fd [open $lib]
  set text [read $fd]
  close $fd
  foreach condition {process temperature voltage} {
    if {![regexp "\\n\\s*nom_$condition\\s*:\\s*(-?\[0-9.\]+)\\s*;" $header - nominal($condition)]} {
      utl::error FLW 113 "$cell_lib has no nom_$condition"
    }
    if {![regsub "(\\n\\s*nom_$condition\\s*:\\s*)\[^;\]*;" $text "\\1$nominal($condition);" text]} {
      utl::error FLW 114 "$lib has no nom_$condition"
    }
  }
  regsub {(\n\s*nom_voltage\s*:[^\n]*)} $text "\\1\n  voltage_map (VDD, $nominal(voltage));\n  voltage_map (VSS, 0.0);" text
  foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pin "\n    pin(\"$supply\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}"
    set pg "\n    pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $type;\n    \}"
    if {[string first $pin $text] < 0} {
      utl::error FLW 115 "$lib has no plain pin $supply to make a supply pin"
    }
    set text [string map [list $pin $pg] $text]
  }
  set fd [open $lib w]
  puts -nonewline $fd $text
  close $fd
}
