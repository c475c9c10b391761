# After the clock tree (POST_CTS_TCL)
# Port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree exists, and only then is timing repaired, at both
# corners with test_mode and scan_en free, so that shift paths are repaired
# too.

source $::env(PROJECT_DIR)/flow/clock_join.tcl

set ::clock_tree_built 1
read_sdc $::env(LACQUER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/reset_tap.tcl
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/force_tree.tcl
repair_design_helper
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/port_tap.tcl
report_clock_skew -digits 1
orfs_write_db $::env(RESULTS_DIR)/4_0_tree.odb
if {[info exists ::env(LACQUER_TREE_ONLY)]} {
    error "clock tree: stopped before repair, LACQUER_TREE_ONLY is set"
}

source $::env(PROJECT_DIR)/flow/tree_repair.tcl
detailed_placement
check_placement -verbose

# Supplies of the clock buffers and repair cells
global_connect
