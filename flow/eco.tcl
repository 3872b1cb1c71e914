# ECO on the routed database: repair on extracted wires, route the changes
source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/report.tcl
read_db $::env(BUILD)/route/$::env(DESIGN).odb
design_settings
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
if {!$::env(ECO_REPAIR)} {
  write_db $::env(BUILD)/eco/$::env(DESIGN).odb
  exit
}

# extracted wires, read back from the SPEF so that the timer uses them
define_process_corner -ext_model_index 0 $::env(EXTRACTION_RULES)
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(BUILD)/eco/before.spef
read_spef $::env(BUILD)/eco/before.spef
file mkdir $::env(BUILD)/eco/before
report_stage eco/before -extracted

# each net's pins before the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
  }
  return [lsort $pins]
}
array set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set before([$net getName]) [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental

# slew, capacitance and fanout, then setup and hold, with the scan enable
# released as in the earlier stages
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -sequence $::env(SETUP_REPAIR_MOVES) -skip_last_gasp -repair_tns 0 \
  -max_iterations $::env(ECO_REPAIR_ITERATIONS)
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -repair_tns 100
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# The wires of every net whose pins changed or moved go, and are routed
# again. So do those of the nets to SRAM pins and ports: the router wrote
# their off-grid pin connections as slanted segments, and stops on them
# when it reads them back (DRT-1010).
proc edge_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![info exists before($name)] || $before($name) ne [net_pins $net] || [edge_net $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
utl::info FLW 90 "$touched nets to route again"

global_route -end_incremental
check_placement
global_connect
detailed_route -droute_end_iter $::env(DRT_END_ITER) -output_drc $::env(BUILD)/eco/drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(BUILD)/eco/$::env(DESIGN).odb
