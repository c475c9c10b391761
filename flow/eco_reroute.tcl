# Second route of an ECO's violations (make eco-fix, after flow/eco.tcl)
#
# Routing only the changed nets on top of the kept wires leaves shorts and
# spacing violations between a rerouted net and a kept one, which the
# router's later rounds no longer touch: the fourth round's first route
# held 308 from its second round to its twelfth (runs/signoff.rst). Every
# signal net named in the router's report loses its wires, kept or new, and
# they are routed again together, three rounds at most. The database before
# it stays as 5_route_pre_reroute.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt

source $::env(PROJECT_DIR)/flow/eco_route.tcl
remove_fillers
lassign [lacquer_drc_nets $block $drc_report] count nets
puts "eco reroute: $count violations on [llength $nets] signal nets before"
for {set round 1} {$round <= 3 && $count > 0} {incr round} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    lacquer_eco_route $block $route_args
    lassign [lacquer_drc_nets $block $drc_report] count nets
    puts "eco reroute: round $round: $count violations on [llength $nets] signal nets"
}

# Antennas and fill, as in flow/eco.tcl
for {set round 1} {$round <= 3} {incr round} {
    if {![repair_antennas]} {
        break
    }
    puts "eco reroute: antenna round $round: diodes inserted, changed nets routed again"
    lacquer_eco_route $block $route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_reroute_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

file rename -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_pre_reroute.odb
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
