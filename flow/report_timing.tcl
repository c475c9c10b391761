source $::env(SCRIPTS_DIR)/util.tcl
# Timing of one stage's database in one mode, with placement parasitics
# Run through the flow's make run, with TIMING_STAGE (e.g. 3_place) and
# TIMING_MODE (func or shift).

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_STAGE).odb
source $::env(LAYER_PARASITICS_FILE)
if {[string match 4_* $::env(TIMING_STAGE)] || [string match 5_* $::env(TIMING_STAGE)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_DIR)/constraints/$::env(TIMING_MODE).sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/timing_$::env(TIMING_MODE)_$::env(TIMING_STAGE).txt
# Setup binds at the slow corner and hold at either, so the worst of both
# corners is reported, and the paths name their corner.
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 >> $report
puts "Paths in $report"
