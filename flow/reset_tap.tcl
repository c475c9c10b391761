# Clock tap of the clk-side reset synchronizers (sourced by flow/post_cts.tcl
# once the constraints are read again and clocks are propagated)
#
# The last synchronizer stage reaches est_ready and rpt_valid through the
# ports' reset AND, so it is a port register and must take its clock near
# the registers' mean arrival (the specification's clock check). The tree
# builder put the four clk-side stages (u_rst_clk and u_rst_pclk_in_clk, q1
# and q2) behind a ladder of delay buffers at about 850 ps against a mean of
# about 750 ps; clocked from the trunk at about 150 ps instead, the flops
# nearest them missed hold by up to 714 ps and took 2,700 hold buffers. They
# are clocked here from the free-running clock net near them whose arrival at
# SS lies closest to the mean (or to LACQUER_RESET_TAP_PS, in ps, for a
# trial). Only nets reached from the clk port through buffers count: a net
# behind a clock gate stops while the gate is closed, and one behind an
# inverter has the other edge. The gates' force-open paths that this leaves
# late get their own branch in flow/force_tree.tcl.

# The mean also brings the timer's arrivals up to date for the search below.
set tap_mean [mean_clock_arrival clk slow]
set tap_target [expr {[info exists ::env(LACQUER_RESET_TAP_PS)] ? $::env(LACQUER_RESET_TAP_PS) : $tap_mean}]
set tap_radius_um 60.0

set tap_block [ord::get_db_block]
set tap_dbu [$tap_block getDbUnitsPerMicron]

# Late arrival of a pin's rising clock edge at the slow corner, ps
proc lacquer_tap_arrival {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        return ""
    }
    set vertex [lindex [$pin vertices] 0]
    set best ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop} [$path tag] -> corner]} continue
        if {$corner ne "slow"} continue
        set time [expr {1e12 * [$path arrival]}]
        if {$best eq "" || $time > $best} {
            set best $time
        }
    }
    $paths finish
    return $best
}

# The synchronizer stages and their mean location
set tap_syncs {}
set sx 0
set sy 0
foreach inst [$tap_block getInsts] {
    if {![regexp {^u_rst_(clk|pclk_in_clk)/q[12]} [$inst getName]] ||
        ![string match DFF* [[$inst getMaster] getName]]} {
        continue
    }
    lappend tap_syncs $inst
    lassign [[$inst findITerm CLK] getAvgXY] ok x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
}
if {[llength $tap_syncs] != 4} {
    error "reset tap: [llength $tap_syncs] clk-side reset synchronizer stages found, 4 expected"
}
set sx [expr {$sx / 4.0}]
set sy [expr {$sy / 4.0}]
set tap_sync_nets {}
foreach inst $tap_syncs {
    lappend tap_sync_nets [[[$inst findITerm CLK] getNet] getName]
}

# Free-running clock nets: from the clk port through buffers and inverters
set candidates {}
set todo [list [[$tap_block findBTerm clk] getNet]]
set seen [dict create]
while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set mname [[$inst getMaster] getName]
        if {([string match BUF* $mname] || [string match INV* $mname]) && [$iterm getMTerm] ne "NULL"} {
            set out [$inst findITerm Y]
            set onet [$out getNet]
            if {$onet eq "NULL"} continue
            lappend todo $onet
            # Inverted nets would clock the stages on the falling edge
            if {[string match BUF* $mname]} {
                lappend candidates [list $onet $inst]
            }
        }
    }
}

set best ""
set best_cost 1e15
set n_near 0
foreach candidate $candidates {
    lassign $candidate net inst
    if {[$net isDoNotTouch]} continue
    lassign [[$inst findITerm Y] getAvgXY] ok x y
    set d [expr {(abs($x - $sx) + abs($y - $sy)) / double($tap_dbu)}]
    if {$d > $tap_radius_um} continue
    # An inverter anywhere above the buffer would flip the edge: the arrival
    # search takes only rising edges at the pin, which a net behind an odd
    # number of inverters does not carry from a rising clk.
    set arrival [lacquer_tap_arrival "[$inst getName]/Y"]
    if {$arrival eq ""} continue
    incr n_near
    set cost [expr {abs($arrival - $tap_target) + 0.5 * $d}]
    if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $net $arrival $d]
    }
}
if {$best eq ""} {
    error "reset tap: no free-running clock net within $tap_radius_um um of the reset synchronizers"
}
lassign $best tap_net tap_arrival tap_d
foreach inst $tap_syncs {
    set clock_pin [$inst findITerm CLK]
    set old_net [$clock_pin getNet]
    set held [expr {$old_net ne "NULL" && [$old_net isDoNotTouch]}]
    if {$held} {
        $old_net setDoNotTouch 0
    }
    $clock_pin disconnect
    if {$held} {
        $old_net setDoNotTouch 1
    }
    $clock_pin connect $tap_net
}
puts [format "reset tap: %d stages from %s to %s (arrival %.1f ps at SS, target %.1f, %.1f um from the stages, %d nets near)" \
    [llength $tap_syncs] [lsort -unique $tap_sync_nets] [$tap_net getName] $tap_arrival $tap_target $tap_d $n_near]
