# Double spacing on the clock nets that the leaf split turned into branches
#
# flow/clock_leaf_split.tcl moves every late register of a leaf net to a
# buffer of its own, so the old leaf net then drives only that buffer and
# is a branch of the tree, which carries CLK_2S. The split does not set the
# rule, so those nets get it here and are routed again. The database before
# it stays as 5_route_pre_ndr.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt

set rule [$block findNonDefaultRule CLK_2S]
if {$rule eq "NULL"} {
    error "clock ndr: the block has no rule CLK_2S"
}

# Branch nets without the rule
# A net is a leaf when it reaches a register clock pin or a RAM, and every
# other clock net from the two clock ports through buffers and gates is a
# branch.
set todo [list [[$block findBTerm clk] getNet] [[$block findBTerm pclk] getNet]]
set seen [dict create]
set changed {}
set branches 0
while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set mname [$master getName]
        if {[$master isBlock] || ([[$iterm getMTerm] getName] eq "CLK" && [string match *DF* $mname])} {
            set leaf 1
        } elseif {[regexp {^(BUF|INV|HB)} $mname]} {
            lappend todo [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $mname] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend todo [[$inst findITerm GCLK] getNet]
        }
    }
    if {$leaf} continue
    incr branches
    set current [$net getNonDefaultRule]
    if {$current ne "NULL" && [$current getName] eq "CLK_2S"} continue
    $net setNonDefaultRule $rule
    lappend changed $net
}
puts "clock ndr: [llength $changed] of $branches branch clock nets without CLK_2S"
foreach net $changed {
    puts "clock ndr:   [$net getName]"
}

# Route of the changed nets, then of any violation they leave
if {[llength $changed] > 0} {
    source $::env(PROJECT_DIR)/flow/eco_route.tcl
    remove_fillers
    foreach net $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    lacquer_eco_route $block $route_args
    lassign [lacquer_drc_nets $block $drc_report] count nets
    puts "clock ndr: $count violations on [llength $nets] signal nets after the route"
    for {set round 1} {$round <= 3 && $count > 0} {incr round} {
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        lacquer_eco_route $block $route_args
        lassign [lacquer_drc_nets $block $drc_report] count nets
        puts "clock ndr: round $round: $count violations on [llength $nets] signal nets"
    }
    if {$count > 0} {
        error "clock ndr: $count router violations remain"
    }

    for {set round 1} {$round <= 3} {incr round} {
        if {![repair_antennas]} {
            break
        }
        puts "clock ndr: antenna round $round: diodes inserted, changed nets routed again"
        lacquer_eco_route $block $route_args
    }
    check_antennas -report_file $::env(REPORTS_DIR)/clock_ndr_antennas.log
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
}

file rename -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_pre_ndr.odb
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
