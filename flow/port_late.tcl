# Late port registers at every corner (sourced by flow/eco.tcl after
# flow/port_tap.tcl)
#
# The specification holds every register on a clk port path within 5% of
# the clk period (55.6 ps) of the clk mean at every corner. The earlier port
# steps held the registers of the estimate and report ports at SS (and FF
# for early ones); on the fifth pass's sign-off layout the first flop of
# scan chain 14 (u_beam_scorer/n1_log[1], on scan_in[14]) stood 47.5 ps
# late at SS, 60.7 ps at TT and 66.3 ps at FF. It sits behind the beam
# scorer's configuration gate, whose tree runs 150 um west to its root
# buffer and back, and the leaf split had given it one buffer more
# (runs/signoff.rst, section Fifth pass).
#
# Registers here are those that sign-off's functional mode puts on clk port
# paths: the fanout of the clk-timed inputs and the fanin of the clk-timed
# outputs, traced with test_mode and scan_en held low as the functional
# constraints hold them. A register later than LACQUER_PORT_LATE_PS (ps)
# after its corner's mean at SS, TT or FF is tried on each clock net above
# it, through buffers up to its clock gate's output, whose driver lies
# within LACQUER_PORT_LATE_REACH_UM of its clock pin (so that the branch the
# router adds is short, as the timer has no wire for it until the next
# extraction), with 0 to LACQUER_PORT_LATE_BUFFERS buffers between that net
# and its clock pin. The choice with the smallest worst offset over the
# three corners stands if it beats the register's present one; every other
# trial is undone. The register stays under its own gate, so what it
# captures is unchanged. Hold on the paths it launches is left to the hold
# step that follows.

global pt_registers pt_block

set pl_limit [expr {[info exists ::env(LACQUER_PORT_LATE_PS)] ? $::env(LACQUER_PORT_LATE_PS) : 40.0}]
set pl_reach [expr {[info exists ::env(LACQUER_PORT_LATE_REACH_UM)] ? $::env(LACQUER_PORT_LATE_REACH_UM) : 20.0}]
set pl_max_buffers [expr {[info exists ::env(LACQUER_PORT_LATE_BUFFERS)] ? $::env(LACQUER_PORT_LATE_BUFFERS) : 12}]
set pl_cell BUFx2_ASAP7_75t_L
set pl_corners {slow typ fast}
set pl_block [ord::get_db_block]
set pl_dbu [$pl_block getDbUnitsPerMicron]
if {[[ord::get_db] findMaster $pl_cell] eq "NULL"} {
    error "port late: no master $pl_cell"
}

# Registers on the clk port paths, as in functional mode
set pl_in_ports {}
set pl_out_ports {}
# rst_n stays out: its paths are bounded without clock latency
# (set_max_delay -ignore_clock_latency), so no budget of its counts from the
# mean.
foreach port [get_ports {est_* rpt_* scan_in[*] scan_out[*]}] {
    set name [get_full_name $port]
    if {$name in {scan_in[16] scan_out[16]}} continue
    if {[get_property $port direction] eq "input"} {
        lappend pl_in_ports $port
    } else {
        lappend pl_out_ports $port
    }
}
set_case_analysis 0 [get_ports {test_mode scan_en}]
set pl_registers [dict create]
foreach port $pl_in_ports {
    foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled] {
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || ![string match *DF* [[$inst getMaster] getName]]} continue
        dict set pl_registers [$inst getName] [list [get_full_name $port] [get_full_name [$pin instance]]]
    }
}
foreach port $pl_out_ports {
    foreach pin [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled] {
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || ![string match *DF* [[$inst getMaster] getName]]} continue
        dict set pl_registers [$inst getName] [list [get_full_name $port] [get_full_name [$pin instance]]]
    }
}
unset_case_analysis [get_ports {test_mode scan_en}]
if {[dict size $pl_registers] == 0} {
    error "port late: no register found on the clk ports' paths"
}

# Arrival of a pin's rising clk edge at one corner, midway between its
# early and late arrival, ps, or "" where none is known
proc lacquer_pl_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop} [$path tag] -> path_corner]} continue
            if {$path_corner ne $corner} continue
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

# Offsets of a register's clock pin from each corner's mean, ps, as a dict
proc lacquer_pl_offsets {sta_name} {
    global pl_corners pl_means
    set pin [sta::find_pin "$sta_name/CLK"]
    if {$pin eq "NULL" || $pin eq ""} {
        error "port late: no timer pin $sta_name/CLK"
    }
    set offsets [dict create]
    foreach corner $pl_corners {
        set arrival [lacquer_pl_arrival $pin $corner]
        if {$arrival eq ""} {
            error "port late: no clock arrival at $sta_name/CLK at the $corner corner"
        }
        dict set offsets $corner [expr {$arrival - [dict get $pl_means $corner]}]
    }
    return $offsets
}

proc lacquer_pl_worst {offsets} {
    set worst 0.0
    foreach value [dict values $offsets] {
        set worst [expr {max($worst, abs($value))}]
    }
    return $worst
}

proc lacquer_pl_text {offsets} {
    set parts {}
    dict for {corner value} $offsets {
        lappend parts [format "%s %+.1f" $corner $value]
    }
    return [join $parts ", "]
}

# Distance from a point to the driver of a net, um. The new branch is
# routed from the nearest point of the net's wire, and the timer, which has
# no wire for it, times it as if it left the driver's pin: a tap near a
# load at the far end of a long net would be timed without that net's wire
# (on the fifth pass, a tap on clknet_1_1_0 of the scorer's configuration
# gate 9 um from its far load read 75 ps earlier at SS than that load).
proc lacquer_pl_reach {net x y} {
    set driver [lacquer_pt_driver $net]
    if {$driver eq ""} {
        return ""
    }
    lassign [$driver getAvgXY] ok px py
    if {!$ok} {
        return ""
    }
    return [expr {(abs($px - $x) + abs($py - $y)) / double($::pl_dbu)}]
}

# A chain of buffers between a clock pin and the net it is put on; the
# chain's instances and nets are returned so that a trial can be undone
proc lacquer_pl_chain {iterm net count x y} {
    global pl_block pl_cell
    set made {}
    $iterm disconnect
    set from $net
    for {set i 0} {$i < $count} {incr i} {
        set n 1
        while {[$pl_block findInst "port_late_buf_$n"] ne "NULL" || [$pl_block findNet "port_late_net_$n"] ne "NULL"} {
            incr n
        }
        set buffer [odb::dbInst_create $pl_block [[ord::get_db] findMaster $pl_cell] "port_late_buf_$n"]
        set out [odb::dbNet_create $pl_block "port_late_net_$n"]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $from
        [$buffer findITerm Y] connect $out
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend made $buffer $out
        set from $out
    }
    $iterm connect $from
    return $made
}

proc lacquer_pl_unchain {iterm net made} {
    $iterm disconnect
    foreach {buffer out} $made {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
    }
    $iterm connect $net
}

# Registers that clk does not clock leave the set
sta::find_timing
set pl_other 0
dict for {name entry} $pl_registers {
    set pin [sta::find_pin "[lindex $entry 1]/CLK"]
    if {$pin eq "NULL" || $pin eq ""} {
        error "port late: no timer pin [lindex $entry 1]/CLK"
    }
    if {[lacquer_pl_arrival $pin slow] eq ""} {
        dict unset pl_registers $name
        incr pl_other
    }
}
set pl_means [dict create]
foreach corner $pl_corners {
    dict set pl_means $corner [mean_clock_arrival clk $corner]
}
puts [format "port late: %d registers on clk port paths (%d on the same ports' paths clocked by another clock left out); mean %.1f ps at SS, %.1f at TT, %.1f at FF" \
    [dict size $pl_registers] $pl_other [dict get $pl_means slow] [dict get $pl_means typ] [dict get $pl_means fast]]

set pl_late {}
set pl_worst_before 0.0
dict for {name entry} $pl_registers {
    lassign $entry port sta_name
    set offsets [lacquer_pl_offsets $sta_name]
    set pl_worst_before [expr {max($pl_worst_before, [lacquer_pl_worst $offsets])}]
    foreach value [dict values $offsets] {
        if {$value > $pl_limit} {
            lappend pl_late [list $name $port $sta_name $offsets]
            break
        }
    }
}
puts [format "port late: %d registers later than %.1f ps at some corner, worst offset %.1f ps" \
    [llength $pl_late] $pl_limit $pl_worst_before]

# LACQUER_PORT_LATE_MOVES = 0 measures and moves nothing
if {[info exists ::env(LACQUER_PORT_LATE_MOVES)] && !$::env(LACQUER_PORT_LATE_MOVES)} {
    set pl_late {}
}
set pl_moved 0
set pl_buffers 0
foreach item $pl_late {
    lassign $item name port sta_name offsets
    set inst [$pl_block findInst $name]
    set iterm [$inst findITerm CLK]
    set home [$iterm getNet]
    lassign [$iterm getAvgXY] ok x y
    set best_cost [lacquer_pl_worst $offsets]
    set best ""
    puts [format "port late: %s on %s: %s" $name $port [lacquer_pl_text $offsets]]
    set candidates [list $home]
    foreach entry [lacquer_pt_above $home] {
        lappend candidates [lindex $entry 0]
    }
    # lacquer_pt_above ends at a buffer whose input a gate drives; the
    # gate's own output net is the last candidate
    set top [lindex $candidates end]
    set top_driver [lacquer_pt_driver $top]
    if {$top_driver ne "" && [string match BUF* [[[$top_driver getInst] getMaster] getName]]} {
        set up [[[$top_driver getInst] findITerm A] getNet]
        if {$up ne "NULL" && ![$up isDoNotTouch]} {
            lappend candidates $up
        }
    }
    foreach net $candidates {
        set reach [lacquer_pl_reach $net $x $y]
        if {$net ne $home && ($reach eq "" || $reach > $pl_reach)} {
            puts [format "port late:   %s: its driver %s um away, not tried" [$net getName] $reach]
            continue
        }
        for {set count 0} {$count <= $pl_max_buffers} {incr count} {
            if {$net eq $home && $count == 0} continue
            set made [lacquer_pl_chain $iterm $net $count $x $y]
            sta::find_timing
            set trial [lacquer_pl_offsets $sta_name]
            set cost [lacquer_pl_worst $trial]
            lacquer_pl_unchain $iterm $home $made
            puts [format "port late:   %s with %d buffers: %s" [$net getName] $count [lacquer_pl_text $trial]]
            if {$cost < $best_cost - 0.5} {
                set best_cost $cost
                set best [list $net $count]
            }
            # Once every corner is late, more buffers only make it later
            set late 1
            foreach value [dict values $trial] {
                if {$value < $pl_limit} {
                    set late 0
                }
            }
            if {$late} break
        }
    }
    sta::find_timing
    if {$best eq ""} {
        puts [format "port late: %s stays at %s" $name [lacquer_pl_text $offsets]]
        continue
    }
    lassign $best net count
    lacquer_pl_chain $iterm $net $count $x $y
    sta::find_timing
    set after [lacquer_pl_offsets $sta_name]
    incr pl_moved
    incr pl_buffers $count
    puts [format "port late: %s on %s with %d buffers: %s" $name [$net getName] $count [lacquer_pl_text $after]]
}

set pl_worst_after 0.0
set pl_worst_name ""
set pl_over {}
foreach corner $pl_corners {
    dict set pl_means $corner [mean_clock_arrival clk $corner]
}
dict for {name entry} $pl_registers {
    lassign $entry port sta_name
    set offsets [lacquer_pl_offsets $sta_name]
    set worst [lacquer_pl_worst $offsets]
    if {$worst > $pl_worst_after} {
        set pl_worst_after $worst
        set pl_worst_name $name
    }
    if {$worst > $pl_limit} {
        lappend pl_over [list $worst $name $port $offsets]
    }
}
foreach item [lsort -real -decreasing -index 0 $pl_over] {
    lassign $item worst name port offsets
    puts [format "port late: left over %.1f ps: %s on %s: %s" $pl_limit $name $port [lacquer_pl_text $offsets]]
}
puts [format "port late: %d registers moved with %d buffers; worst offset over SS, TT and FF %.1f ps before, %.1f ps after (%s)" \
    $pl_moved $pl_buffers $pl_worst_before $pl_worst_after $pl_worst_name]
