# Extraction of a saved database, in a session of its own. The extractor
# orders every wire of the block in place, which drops the router's patches
# and turns paths into junctions, so a session that routes again never
# extracts: it reads the SPEF that this one writes.
source $::env(FLOW_DIR)/views.tcl
read_db $::env(EXTRACT_DB)
extract_corners $::env(EXTRACT_SPEF)
