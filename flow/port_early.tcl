# Early port registers (sourced by flow/eco.tcl after flow/port_tap.tcl)
#
# flow/port_tap.tcl moves late port registers up their branch. A register
# that is early, such as the reset synchronizer's last stage in the third
# pass (u_rst_clk/q2, 76.1 ps before the mean at SS against the
# specification's 55.6 ps), gets delay at its own clock pin instead: buffers
# one at a time between its branch and the pin, until it is within the
# limit. The registers, the mean and the arrival procedure are those of
# flow/port_tap.tcl.
#
# LACQUER_PORT_EARLY_CORNERS names the corners at which a register is held
# to the limit, each against its own corner's mean (default slow, as in the
# fourth ECO round). With LACQUER_PORT_EARLY_NDR = 1 a clock net that the
# buffers leave with no register or RAM clock pin, a branch of the tree from
# then on, gets the clock rule CLK_2S before it is routed again.

global pt_registers pt_block pt_mean pt_limit

set pe_cell BUFx2_ASAP7_75t_L

# A buffer between a pin and its net, made in the database: the resizer's
# insert_buffer refuses to run once edits outside it have left the
# sign-off parasitics behind (EST-0104).
proc lacquer_pe_buffer {iterm cell x y} {
    set block [ord::get_db_block]
    set n 1
    while {[$block findInst "port_early_buf_$n"] ne "NULL"} {
        incr n
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "port_early_buf_$n"]
    set net [$iterm getNet]
    set out [odb::dbNet_create $block "port_early_net_$n"]
    $out setSigType [$net getSigType]
    $iterm disconnect
    $iterm connect $out
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}
set pe_corners [expr {[info exists ::env(LACQUER_PORT_EARLY_CORNERS)] ? $::env(LACQUER_PORT_EARLY_CORNERS) : "slow"}]
set pe_ndr [expr {[info exists ::env(LACQUER_PORT_EARLY_NDR)] && $::env(LACQUER_PORT_EARLY_NDR)}]

# Arrival of a pin's rising clk edge at one corner, midway between its
# early and late arrival, ps, or "" where none is known
proc lacquer_pe_arrival {pin corner} {
    if {$corner eq "slow"} {
        return [lacquer_pt_arrival $pin]
    }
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

# The register's worst offset from the mean over the corners, with the
# corner it falls at
proc lacquer_pe_offset {pin name} {
    global pe_corners pe_means
    set worst ""
    foreach corner $pe_corners {
        set arrival [lacquer_pe_arrival $pin $corner]
        if {$arrival eq ""} {
            error "port early: no clock arrival at $name/CLK at the $corner corner"
        }
        set offset [expr {$arrival - [dict get $pe_means $corner]}]
        if {$worst eq "" || $offset < [lindex $worst 0]} {
            set worst [list $offset $corner]
        }
    }
    return $worst
}

# A net is a leaf while it reaches a register clock pin or a RAM
proc lacquer_pe_is_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ([[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [$master getName]])} {
            return 1
        }
    }
    return 0
}

set pe_added 0
set pe_left 0
set pe_parents {}
sta::find_timing
set pe_means {}
foreach corner $pe_corners {
    if {$corner eq "slow"} {
        dict set pe_means slow $pt_mean
    } else {
        dict set pe_means $corner [mean_clock_arrival clk $corner]
    }
}
dict for {name entry} $pt_registers {
    lassign $entry port sta_name
    set pin [sta::find_pin "$sta_name/CLK"]
    lassign [lacquer_pe_offset $pin $name] offset corner
    if {$offset >= -$pt_limit} continue
    set start [format "%+.1f ps (%s)" $offset $corner]
    set inst [$pt_block findInst $name]
    lassign [[$inst findITerm CLK] getAvgXY] ok x y
    set count 0
    while {$offset < -$pt_limit && $count < 8} {
        lappend pe_parents [[$inst findITerm CLK] getNet]
        lacquer_pe_buffer [$inst findITerm CLK] $pe_cell $x $y
        incr count
        # The path iterator reads stored arrivals, so the timer is brought
        # up to date with the new buffer first.
        sta::find_timing
        lassign [lacquer_pe_offset $pin $name] offset corner
    }
    incr pe_added $count
    if {$offset < -$pt_limit} {
        incr pe_left
    }
    puts [format "port early: %s on %s from %s to %+.1f ps (%s) with %d buffers at its clock pin" \
        $name $port $start $offset $corner $count]
}
puts "port early: $pe_added buffers, $pe_left registers still early (held at [join $pe_corners {, }])"

if {$pe_ndr} {
    set rule [$pt_block findNonDefaultRule CLK_2S]
    if {$rule eq "NULL"} {
        error "port early: the block has no rule CLK_2S"
    }
    foreach net [lsort -unique $pe_parents] {
        if {[lacquer_pe_is_leaf $net]} continue
        set current [$net getNonDefaultRule]
        if {$current ne "NULL" && [$current getName] eq "CLK_2S"} continue
        $net setNonDefaultRule $rule
        puts "port early: [$net getName] is a branch now, CLK_2S"
    }
}
