# After the clock tree
# Port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree exists, and only then is timing repaired.

set ::clock_tree_built 1
read_sdc $::env(LACQUER_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# Supplies of the clock buffers and repair cells
global_connect
