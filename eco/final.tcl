# Release 1.0's final script (flow/final.tcl) on the closure stage's
# database: its read_db is pointed at build/eco1/closure, and everything
# else, the final database, netlist, extraction and reports under
# build/eco1/final, is as in release 1.0
rename read_db flow_read_db
proc read_db {args} {
  flow_read_db $::env(BUILD)/closure/$::env(DESIGN).odb
}
source $::env(FLOW_DIR)/final.tcl
