# Procedures shared by the sixth ECO round's clock steps (flow/ram_clock.tcl,
# flow/gate_buffer.tcl, flow/pair_skew.tcl and flow/unloaded.tcl), sourced
# by flow/eco.tcl on the routed database with sign-off's extraction read.
# Arrivals are in ps, midway between early and late as in the own clock-tree
# check (scripts/check_clock_tree.tcl), so the derate cancels.

global cc_corners cc_block
set cc_corners {slow typ fast}
set cc_block [ord::get_db_block]

# Timer pin of a database instance's terminal
proc lacquer_cc_pin {inst term} {
    set pin [sta::find_pin "[$inst getName]/$term"]
    if {$pin eq "NULL" || $pin eq ""} {
        error "clock steps: no timer pin [$inst getName]/$term"
    }
    return $pin
}

# Arrival of the rising clk edge at a pin at one corner, or "" where none
proc lacquer_cc_arrival {pin corner} {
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

proc lacquer_cc_means {} {
    global cc_corners
    set means [dict create]
    foreach corner $cc_corners {
        dict set means $corner [mean_clock_arrival clk $corner]
    }
    return $means
}

# Offsets of a pin's arrival from each corner's clk mean, as a dict
proc lacquer_cc_offsets {pin means} {
    global cc_corners
    set offsets [dict create]
    foreach corner $cc_corners {
        set arrival [lacquer_cc_arrival $pin $corner]
        if {$arrival eq ""} {
            error "clock steps: no clk arrival at [get_full_name $pin] at the $corner corner"
        }
        dict set offsets $corner [expr {$arrival - [dict get $means $corner]}]
    }
    return $offsets
}

proc lacquer_cc_worst {offsets} {
    set worst 0.0
    foreach value [dict values $offsets] {
        set worst [expr {max($worst, abs($value))}]
    }
    return $worst
}

proc lacquer_cc_text {offsets} {
    set parts {}
    dict for {corner value} $offsets {
        lappend parts [format "%s %+.1f" $corner $value]
    }
    return [join $parts ", "]
}

proc lacquer_cc_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A net is a leaf while it reaches a register clock pin or a RAM
proc lacquer_cc_is_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ([[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [$master getName]])} {
            return 1
        }
    }
    return 0
}

# A buffer made in the database between a net and some of its load pins,
# placed at (x, y) in database units; returns the buffer. The resizer's
# insert_buffer refuses to run once edits outside it have left the sign-off
# parasitics behind (EST-0104), as flow/port_early.tcl found.
proc lacquer_cc_buffer {prefix cell net loads x y} {
    global cc_block
    set n 1
    while {[$cc_block findInst "${prefix}_buf_$n"] ne "NULL" || [$cc_block findNet "${prefix}_net_$n"] ne "NULL"} {
        incr n
    }
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "clock steps: no master $cell"
    }
    set buffer [odb::dbInst_create $cc_block $master "${prefix}_buf_$n"]
    set out [odb::dbNet_create $cc_block "${prefix}_net_$n"]
    $out setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Undoes lacquer_cc_buffer: the loads go back to the buffer's input net
proc lacquer_cc_unbuffer {buffer} {
    lacquer_cc_remove $buffer
}

# Takes a buffer out: its loads move to its input net, and its output net
# goes with it
proc lacquer_cc_remove {buffer} {
    set in [[$buffer findITerm A] getNet]
    set out [[$buffer findITerm Y] getNet]
    if {$in eq "NULL"} {
        error "clock steps: [$buffer getName] has no input net"
    }
    set loads {}
    if {$out ne "NULL"} {
        foreach iterm [$out getITerms] {
            if {[$iterm getInst] ne $buffer} {
                lappend loads $iterm
            }
        }
        if {[llength [$out getBTerms]]} {
            error "clock steps: [$buffer getName] drives a port"
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in
    }
    odb::dbInst_destroy $buffer
    if {$out ne "NULL"} {
        set wire [$out getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        odb::dbNet_destroy $out
    }
}

# CLK_2S on a clock net that now drives only tree cells (a branch)
proc lacquer_cc_branch_rule {net label} {
    global cc_block
    if {$net eq "NULL" || [lacquer_cc_is_leaf $net]} {
        return
    }
    set rule [$cc_block findNonDefaultRule CLK_2S]
    if {$rule eq "NULL"} {
        error "clock steps: the block has no rule CLK_2S"
    }
    set current [$net getNonDefaultRule]
    if {$current ne "NULL" && [$current getName] eq "CLK_2S"} {
        return
    }
    $net setNonDefaultRule $rule
    puts "$label: [$net getName] is a branch now, CLK_2S"
}
