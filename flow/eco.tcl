# Timing ECO on the routed database (make eco)
#
# Reads 5_route.odb with the sign-off extraction of that database (slow and
# fast SPEF from a parasitics-only sign-off run, ECO_SPEF_DIR), and repairs in
# this order: clock slew (clock buffers sized up), port registers brought to
# the clock mean (late ones up their branch, early ones delayed at their clock
# pin), slew and capacitance, setup, hold and the shift paths' SI pins. Cells
# that the edits did not touch are locked while the new and resized cells are
# legalized, the changed nets lose their wires, and only they are routed
# again on top of the kept routing. The result goes back as 5_route.odb; the
# routed database before it stays as 5_route_pre_eco.odb.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/signoff_load.tcl
# The sign-off extraction, one SPEF a corner. Without it the ECO does not
# run: the flow's own estimates missed the routed hold by 100 ps and more.
lacquer_signoff_load eco {slow SS fast FF typ TT}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::lacquer_eco_spef 1
source $::env(PROJECT_DIR)/flow/parasitics_update.tcl

proc lacquer_eco_report {label} {
    puts "eco: $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -max -digits 1
    report_tns -min -digits 1
    report_check_types -max_slew -max_capacitance -violators
}
lacquer_eco_report "before repair"

# Net and cell state before the edits
proc lacquer_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set before_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    dict set before_pins [$net getName] [lacquer_net_pins $net]
}
set before_place [dict create]
foreach inst [$block getInsts] {
    dict set before_place [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Edits
# The incremental global route starts before the edits, so that it sees
# every net that they change.
remove_fillers
global_route -start_incremental

# LACQUER_ECO_STEPS names the steps that run, in this order: clock_slew,
# clock_leaf_split, ram_clock, gate_buffer, port_tap, port_early,
# port_late, unloaded, pair_skew, slew_repeat, design (slew and
# capacitance), setup, hold, si_hold.
set eco_steps [expr {[info exists ::env(LACQUER_ECO_STEPS)] ? $::env(LACQUER_ECO_STEPS) :
    "clock_slew port_tap port_early design setup hold si_hold"}]
puts "eco: steps $eco_steps"
foreach step $eco_steps {
    if {$step ni {clock_slew clock_leaf_split ram_clock gate_buffer port_tap port_early port_late unloaded pair_skew slew_repeat design setup hold si_hold}} {
        error "eco: unknown step $step"
    }
}
if {"clock_slew" in $eco_steps} {
    source $::env(PROJECT_DIR)/flow/clock_slew.tcl
}
if {"clock_leaf_split" in $eco_steps} {
    source $::env(PROJECT_DIR)/flow/clock_leaf_split.tcl
}
if {"ram_clock" in $eco_steps} {
    source $::env(PROJECT_DIR)/flow/ram_clock.tcl
}
if {"gate_buffer" in $eco_steps} {
    source $::env(PROJECT_DIR)/flow/gate_buffer.tcl
}
if {"port_tap" in $eco_steps} {
    source $::env(PROJECT_DIR)/flow/port_tap.tcl
}
if {"port_early" in $eco_steps} {
    source $::env(PROJECT_DIR)/flow/port_early.tcl
}
if {"port_late" in $eco_steps} {
    if {"port_tap" ni $eco_steps} {
        error "eco: port_late needs port_tap before it"
    }
    source $::env(PROJECT_DIR)/flow/port_late.tcl
}
if {"unloaded" in $eco_steps} {
    source $::env(PROJECT_DIR)/flow/unloaded.tcl
}
if {"pair_skew" in $eco_steps} {
    source $::env(PROJECT_DIR)/flow/pair_skew.tcl
}
if {"slew_repeat" in $eco_steps} {
    source $::env(PROJECT_DIR)/flow/slew_repeat.tcl
}
if {"design" in $eco_steps} {
    repair_design_helper
}
if {"setup" in $eco_steps} {
    repair_timing_helper -setup
}
if {"hold" in $eco_steps} {
    if {[catch {repair_timing_helper -hold -max_buffer_percent 3} message]} {
        puts "eco: hold repair stopped: $message"
    }
}
if {"si_hold" in $eco_steps} {
    source $::env(PROJECT_DIR)/flow/si_hold.tcl
}
lacquer_eco_report "after the edits (sign-off extraction; new nets without wires)"

# Legalization of the new and changed cells alone
# Every cell whose place and master are unchanged is locked, so that the
# routing over it stays valid; the rest are placed around them.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_place $name] &&
        [dict get $before_place $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again: new, changed, or joined to a cell that moved or
# changed its master
set dirty {}
set moved [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_place $name] ||
        [dict get $before_place $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        dict set moved $name 1
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set pins [lacquer_net_pins $net]
    set is_dirty [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins}]
    if {!$is_dirty} {
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} {
                set is_dirty 1
                break
            }
        }
    }
    if {$is_dirty} {
        lappend dirty $net
    }
}
puts "eco: [dict size $moved] cells added, moved or resized, [llength $dirty] nets to route again ([llength $locked] cells held)"
if {[dict size $moved] > 10000} {
    error "eco: [dict size $moved] cells changed, too many for an ECO on the routed database"
}

# LACQUER_ECO_ROUTE = all takes the wires off every signal net, so that the
# detailed route starts from the global route alone, as the flow's own route
# does. On the fourth pass, routing the changed nets on top of the kept wires
# stopped on pins without access points (DRT-1231), and after the retry it
# ended with 252 violations that 28 more rounds did not touch; a new session
# on that database counted over two million in the router's first round.
if {[info exists ::env(LACQUER_ECO_ROUTE)] && $::env(LACQUER_ECO_ROUTE) eq "all"} {
    set dirty {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            lappend dirty $net
        }
    }
    puts "eco: every signal net ([llength $dirty]) is routed again"
} elseif {[info exists ::env(LACQUER_ECO_ROUTE)] && $::env(LACQUER_ECO_ROUTE) ne "changed"} {
    error "eco: LACQUER_ECO_ROUTE is '$::env(LACQUER_ECO_ROUTE)', neither all nor changed"
}
foreach net $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

source $::env(PROJECT_DIR)/flow/eco_route.tcl
lacquer_eco_route $block $route_args

# Antennas
# Rerouted long nets can break the antenna rule again after the diodes of
# one round, so repair and route repeat, three rounds at most.
for {set round 1} {$round <= 3} {incr round} {
    if {![repair_antennas]} {
        break
    }
    puts "eco: antenna round $round: diodes inserted, changed nets routed again"
    lacquer_eco_route $block $route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The result is written before the extraction below: extract_parasitics
# rewrites every net's wire, and the rewritten wires lose the router's
# min-area patches (the fifth run's database kept none of the 290,158 that the
# flow's own route had written, and its DEF and GDS failed the minimum-area,
# V1 enclosure and spacing rules).
file rename -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_pre_eco.odb
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Report on the flow's own extraction (the sign-off run that follows
# extracts again), after the database is written
# extract_parasitics alone does not annotate the timer, which kept reading the
# sign-off SPEF of the wires before the ECO (the fifth run's report here
# repeated the figures from after the edits); the extraction is written and
# read back for every corner.
set ::lacquer_eco_spef 0
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(RESULTS_DIR)/5_route_eco.spef
write_spef $eco_spef
foreach corner {slow fast typ} {
    read_spef -corner $corner $eco_spef
}
lacquer_eco_report "after repair (flow extraction)"
