# Port registers near the clock mean (sourced with timing set up, before repair)
#
# The port budgets count from the registers' mean clock arrival, and the
# specification holds every register on a port path near that mean. The tree
# builder balances the gated branches only coarsely: the accumulator's
# capture branch (gclk_port) lands about 60 ps late at SS. Where most late
# port registers sit behind one clock gate, the gate takes its clock from the
# net above it whose arrival brings them nearest the mean, provided its
# enable keeps a margin; the branch below it is left as built. A late
# register left over then moves alone, up its own branch, in the same way.

# The flow sources this file inside a procedure, so the state that the
# procedures below share is global.
source $::env(PROJECT_DIR)/flow/parasitics_update.tcl

global pt_registers pt_block pt_mean pt_limit

set pt_block [ord::get_db_block]
set pt_limit [expr {[info exists ::env(LACQUER_PORT_SKEW_PS)] ? $::env(LACQUER_PORT_SKEW_PS) : 30.0}]
set pt_mean [mean_clock_arrival clk slow]

# Arrival of a pin's rising clock edge at the slow corner, midway between its
# early and late arrival, ps
proc lacquer_pt_arrival {pin} {
    if {$pin eq "NULL" || $pin eq ""} {
        return ""
    }
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop} [$path tag] -> corner]} continue
            if {$corner ne "slow"} continue
            set time [expr {1e12 * [$path arrival]}]
            if {![dict exists $found $side]} {
                dict set found $side $time
            } else {
                dict set found $side [tcl::mathfunc::$side $time [dict get $found $side]]
            }
        }
        $paths finish
    }
    if {![dict exists $found min] || ![dict exists $found max]} {
        return ""
    }
    return [expr {([dict get $found min] + [dict get $found max]) / 2.0}]
}

# Timer pin of an instance's terminal, from the database's names
proc lacquer_pt_pin {inst_name term} {
    return [sta::find_pin "[string map {[ \\[ ] \\]} $inst_name]/$term"]
}

proc lacquer_pt_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Registers on the clk ports' paths
set pt_registers [dict create]
foreach port [get_ports {est_* rpt_*}] {
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
    }
    foreach pin $pins {
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL"} continue
        if {![string match *DF* [[$inst getMaster] getName]]} continue
        dict set pt_registers [$inst getName] [list [get_full_name $port] [get_full_name [$pin instance]]]
    }
}
if {[dict size $pt_registers] == 0} {
    error "port tap: no register found on the clk ports' paths"
}

# Output arrival of a net's driver, ps, or "" where none is known
proc lacquer_pt_net_arrival {net} {
    set driver [lacquer_pt_driver $net]
    if {$driver eq ""} {
        return ""
    }
    return [lacquer_pt_arrival [lacquer_pt_pin [[$driver getInst] getName] [[$driver getMTerm] getName]]]
}

# Nets above a net, through buffers only, with their drivers' arrivals. A
# clock gate's output is the last one, so nothing leaves its gate.
proc lacquer_pt_above {net} {
    set above {}
    for {set hops 0} {$hops < 16} {incr hops} {
        set driver [lacquer_pt_driver $net]
        if {$driver eq ""} break
        set driver_inst [$driver getInst]
        if {![string match BUF* [[$driver_inst getMaster] getName]]} break
        set up [[$driver_inst findITerm A] getNet]
        if {$up eq "NULL" || [$up isDoNotTouch]} break
        set up_arrival [lacquer_pt_net_arrival $up]
        if {$up_arrival eq ""} break
        lappend above [list $up $up_arrival]
        set net $up
    }
    return $above
}

# Late port registers, each with its gate
proc lacquer_pt_late {} {
    global pt_registers pt_block pt_mean pt_limit
    set late {}
    dict for {name entry} $pt_registers {
        lassign $entry port sta_name
        set arrival [lacquer_pt_arrival [sta::find_pin "$sta_name/CLK"]]
        if {$arrival eq ""} {
            error "port tap: no clock arrival at $name/CLK"
        }
        set offset [expr {$arrival - $pt_mean}]
        if {$offset > $pt_limit} {
            lappend late [list $name $offset $port]
        }
    }
    return $late
}

# The clock gate above a net, through buffers only
proc lacquer_pt_gate {net} {
    for {set hops 0} {$hops < 16} {incr hops} {
        set driver [lacquer_pt_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return $inst
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Registers that a gate clocks through buffers only
proc lacquer_pt_gate_registers {gate} {
    set count 0
    set todo [list [[$gate findITerm GCLK] getNet]]
    while {[llength $todo] > 0} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend todo [[$inst findITerm Y] getNet]
            } elseif {[string match *DF* $master]} {
                incr count
            }
        }
    }
    return $count
}

proc lacquer_pt_worst {} {
    global pt_registers pt_mean
    set worst ""
    dict for {name entry} $pt_registers {
        set arrival [lacquer_pt_arrival [sta::find_pin "[lindex $entry 1]/CLK"]]
        set offset [expr {$arrival - $pt_mean}]
        if {$worst eq "" || abs($offset) > abs([lindex $worst 0])} {
            set worst [list $offset $name]
        }
    }
    return $worst
}

# LACQUER_PORT_TAP_MOVES = 0 sets up the registers and the mean for
# flow/port_early.tcl and moves nothing.
if {[info exists ::env(LACQUER_PORT_TAP_MOVES)] && !$::env(LACQUER_PORT_TAP_MOVES)} {
    puts [format "port tap: %d port registers, mean %.1f ps at SS, nothing moved" [dict size $pt_registers] $pt_mean]
    return
}

set pt_margin 40.0
lassign [lacquer_pt_worst] worst_before worst_name
set late [lacquer_pt_late]
set n_late_before [llength $late]

# Gates
set by_gate [dict create]
foreach entry $late {
    lassign $entry name offset port
    set gate [lacquer_pt_gate [[[$pt_block findInst $name] findITerm CLK] getNet]]
    if {$gate ne ""} {
        dict lappend by_gate [$gate getName] $offset
    }
}
set n_gates 0
dict for {gate_name offsets} $by_gate {
    set gate [$pt_block findInst $gate_name]
    set clocked [lacquer_pt_gate_registers $gate]
    if {[llength $offsets] * 2 < $clocked} continue
    set mean_offset [expr {[tcl::mathop::+ {*}$offsets] / double([llength $offsets])}]
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set here [lacquer_pt_arrival [lacquer_pt_pin $gate_name CLK]]
    set enable_slack [get_property [lacquer_pt_pin $gate_name ENA] slack_max]
    set best ""
    set best_cost [expr {abs($mean_offset)}]
    foreach candidate [concat [list [list $net [lacquer_pt_net_arrival $net]]] [lacquer_pt_above $net]] {
        lassign $candidate up up_arrival
        if {$up_arrival eq ""} continue
        set shift [expr {$up_arrival + 2.0 - $here}]
        if {$enable_slack + $shift < $pt_margin} continue
        set cost [expr {abs($mean_offset + $shift)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $up $shift]
        }
    }
    if {$best eq ""} {
        puts [format "port tap: gate %s (%d late registers, mean %+.1f ps, enable slack %.1f ps) has no better net" \
            $gate_name [llength $offsets] $mean_offset $enable_slack]
        continue
    }
    lassign $best up shift
    if {$up eq $net} continue
    $clock_pin disconnect
    $clock_pin connect $up
    incr n_gates
    puts [format "port tap: gate %s (%d late of %d registers, mean %+.1f ps) on %s, about %+.1f ps, enable slack %.1f ps before" \
        $gate_name [llength $offsets] $clocked $mean_offset [$up getName] $shift $enable_slack]
}
if {$n_gates > 0} {
    lacquer_estimate_placement
    set pt_mean [mean_clock_arrival clk slow]
}

# Registers left late
set n_single 0
foreach entry [lacquer_pt_late] {
    lassign $entry name offset port
    set inst [$pt_block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set net_arrival [lacquer_pt_net_arrival $net]
    set best ""
    set best_cost [expr {abs($offset)}]
    foreach candidate [lacquer_pt_above $net] {
        lassign $candidate up up_arrival
        set shifted [expr {$offset + $up_arrival - $net_arrival}]
        if {abs($shifted) < $best_cost} {
            set best_cost [expr {abs($shifted)}]
            set best [list $up $shifted]
        }
    }
    if {$best eq ""} {
        puts [format "port tap: %s on %s stays %+.1f ps off the mean" $name $port $offset]
        continue
    }
    lassign $best up shifted
    $clock_pin disconnect
    $clock_pin connect $up
    incr n_single
    puts [format "port tap: %s on %s from %+.1f ps to about %+.1f ps on %s" $name $port $offset $shifted [$up getName]]
}
if {$n_single > 0} {
    lacquer_estimate_placement
    set pt_mean [mean_clock_arrival clk slow]
}
lassign [lacquer_pt_worst] worst_after worst_after_name
puts [format "port tap: %d port registers, %d later than %.1f ps; %d gates and %d registers moved; worst %+.1f ps (%s) before, %+.1f ps (%s) after; mean %.1f ps at SS" \
    [dict size $pt_registers] $n_late_before $pt_limit $n_gates $n_single $worst_before $worst_name $worst_after $worst_after_name $pt_mean]
