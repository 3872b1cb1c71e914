# Extraction of a saved ECO database, in a session of its own
source $::env(FLOW_DIR)/views.tcl
read_db $::env(EXTRACT_DB)
extract_corners $::env(EXTRACT_SPEF)
