# Synthesis of brx_slice to the slow-corner cells
package require json

set out $::env(BUILD)/synth
file mkdir $out

# kit cells and SRAMs as black boxes
yosys read_liberty -lib -overwrite $::env(SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
  yosys read_liberty -lib -overwrite $lib
}

# sources as the design description lists them
set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
yosys read_slang --top $::env(DESIGN) -G CHANNELS=$::env(CHANNELS) --ignore-assertions {*}[dict get $design files]
yosys hierarchy -check -top $::env(DESIGN)

# Kit cells that the RTL places by hand (clock muxes, clock gates, scan-out
# gates) must survive as they are, so they are marked before anything is
# optimized.
yosys setattr -set keep 1 t:sg13g2_*

# Register arrays become flops before the memory passes can widen them. A
# widened array (eight 32-bit counters as two 128-bit words) names its flops
# after the wide words, which no RTL register matches.
yosys proc
yosys memory_collect
yosys memory_map

yosys synth -top $::env(DESIGN) -flatten -booth -noabc
yosys opt_clean -purge

# register names
yosys splitnets
# Flops that drive a bus port directly keep their internal names, because the
# port is one wire for all its bits.
yosys rename -wire -suffix _reg {t:$_*DFF*} {o:*} %ci1 %d

# flops and logic
set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}
yosys dfflibmap -liberty $::env(SLOW_LIB) {*}$dont_use
yosys opt
yosys setundef -zero

set constr [open $out/abc.constr w]
puts $constr "set_driving_cell $::env(ABC_DRIVER)"
puts $constr "set_load $::env(ABC_LOAD_FF)"
close $constr
yosys abc -script $::env(ABC_SCRIPT) -liberty $::env(SLOW_LIB) {*}$dont_use \
  -constr $out/abc.constr -D $::env(CLOCK_PERIOD_PS)

yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# netlist and cell report
yosys check -assert -mapped
set liberty {}
foreach lib [concat $::env(SLOW_LIB) $::env(SRAM_SLOW_LIBS)] {
  lappend liberty -liberty $lib
}
yosys tee -o $out/cells.rpt stat {*}$liberty

proc count {selection} {
  return [lindex [yosys tee -q -s result.string select -count $selection] 0]
}
set all [count t:*]
set buffers [count t:sg13g2_buf_*]
set ties [count t:sg13g2_tie*]
set flops [count t:sg13g2_*df*]
set macros [count t:RM_IHPSG13_*]
set summary [open $out/summary.rpt w]
puts $summary "CHANNELS $::env(CHANNELS)"
puts $summary "cells [expr {$all - $buffers - $ties - $macros}] (buffers, ties and SRAMs aside)"
puts $summary "flops $flops"
puts $summary "buffers $buffers"
puts $summary "ties $ties"
puts $summary "srams $macros"
close $summary

yosys write_verilog -noattr -noexpr -nohex -nodec $out/$::env(DESIGN).v
