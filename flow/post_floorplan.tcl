# After the core is laid out

source $::env(PROJECT_DIR)/flow/floorplan.tcl
source $::env(PROJECT_DIR)/flow/scan_replace.tcl
