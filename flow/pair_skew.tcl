# Clock skew on register paths (sourced by flow/eco.tcl)
#
# The plan bounds the clock skew between the two clk registers of a timing
# path. The own clock-tree check takes, for each endpoint, the worst setup
# path into it and the launching register of that path, and reads launch
# less capture arrival at SS and FF; pairs are taken here the same way.
#
# The register on the early side of each pair over LACQUER_PAIR_SKEW_PS
# (78 ps) at SS (the launch where the skew is negative, the capture where it
# is positive) gets one buffer (BUFx2) at its clock pin, if it is earlier
# than the clk mean at both SS and FF, so that the buffer brings it toward
# the mean. SS alone chooses: the worst pair at FF is a reset synchronizer's
# second stage, which the reset tap clocks early on purpose. The buffers
# stand only if the worst pair skew then falls at SS and does not rise at
# FF; otherwise they are all taken out again. A clock net left driving only
# buffers gets CLK_2S.

source $::env(PROJECT_DIR)/flow/clock_common.tcl

set ps_limit [expr {[info exists ::env(LACQUER_PAIR_SKEW_PS)] ? $::env(LACQUER_PAIR_SKEW_PS) : 78.0}]
set ps_cell BUFx2_ASAP7_75t_L

# clk registers and RAMs, by database name
proc lacquer_ps_registers {} {
    global cc_block
    set registers [dict create]
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL"} {
            dict set registers [$inst getName] $pin
        }
    }
    foreach inst [$cc_block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [get_pins -quiet "[$inst getName]/clk"]
        if {$pin ne "" && [lacquer_cc_arrival $pin slow] ne ""} {
            dict set registers [$inst getName] $pin
        }
    }
    return $registers
}

proc lacquer_ps_inst_name {pin} {
    if {$pin eq "" || [$pin is_top_level_port] || [$pin instance] eq "NULL"} {
        return ""
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    return [expr {$inst eq "NULL" ? "" : [$inst getName]}]
}

# Pairs at one corner: a list of {skew launch capture}
proc lacquer_ps_pairs {registers corner} {
    set arrival [dict create]
    set pairs [dict create]
    foreach end [find_timing_paths -path_delay max -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
        if {![$end is_check] || [$end is_gated_clock]} continue
        set capture [lacquer_ps_inst_name [$end pin]]
        if {![dict exists $registers $capture]} continue
        set launch ""
        foreach pin [lreverse [[$end path] pins]] {
            set name [lacquer_ps_inst_name $pin]
            if {[dict exists $registers $name]} {
                set launch $name
                break
            }
        }
        if {$launch eq ""} continue
        dict set pairs [list $launch $capture] 1
    }
    set result {}
    foreach pair [dict keys $pairs] {
        foreach name $pair {
            if {![dict exists $arrival $name]} {
                set time [lacquer_cc_arrival [dict get $registers $name] $corner]
                if {$time eq ""} {
                    error "pair skew: no clk arrival at $name at the $corner corner"
                }
                dict set arrival $name $time
            }
        }
        lassign $pair launch capture
        lappend result [list [expr {[dict get $arrival $launch] - [dict get $arrival $capture]}] $launch $capture]
    }
    return $result
}

proc lacquer_ps_worst {pairs} {
    set worst {0.0 "" ""}
    foreach pair $pairs {
        if {abs([lindex $pair 0]) > abs([lindex $worst 0])} {
            set worst $pair
        }
    }
    return $worst
}

sta::find_timing
set ps_registers [lacquer_ps_registers]
set ps_means [lacquer_cc_means]
set ps_before [dict create]
set ps_early [dict create]
foreach corner {slow fast} {
    set pairs [lacquer_ps_pairs $ps_registers $corner]
    dict set ps_before $corner [lacquer_ps_worst $pairs]
    set over 0
    foreach pair $pairs {
        lassign $pair skew launch capture
        if {abs($skew) <= $ps_limit} continue
        incr over
        if {$corner eq "slow"} {
            dict set ps_early [expr {$skew < 0 ? $launch : $capture}] 1
        }
    }
    lassign [dict get $ps_before $corner] skew launch capture
    puts [format "pair skew: %s, %d pairs, worst %+.1f ps (%s to %s), %d over %.1f ps" \
        $corner [llength $pairs] $skew $launch $capture $over $ps_limit]
}

set ps_buffers {}
foreach name [lsort [dict keys $ps_early]] {
    set inst [$cc_block findInst $name]
    if {[[$inst getMaster] isBlock]} {
        puts "pair skew: $name is a RAM, left"
        continue
    }
    set offsets [lacquer_cc_offsets [lacquer_cc_pin $inst CLK] $ps_means]
    if {[dict get $offsets slow] >= 0.0 || [dict get $offsets fast] >= 0.0} {
        puts "pair skew: $name at [lacquer_cc_text $offsets], not early, left"
        continue
    }
    set iterm [$inst findITerm CLK]
    lassign [$iterm getAvgXY] ok x y
    lappend ps_buffers [lacquer_cc_buffer pair_skew $ps_cell [$iterm getNet] [list $iterm] $x $y]
    puts "pair skew: $name at [lacquer_cc_text $offsets] gets a buffer"
}

if {[llength $ps_buffers]} {
    sta::find_timing
    set ps_after [dict create]
    foreach corner {slow fast} {
        set pairs [lacquer_ps_pairs $ps_registers $corner]
        dict set ps_after $corner [lacquer_ps_worst $pairs]
        lassign [dict get $ps_after $corner] skew launch capture
        puts [format "pair skew: %s with the buffers, worst %+.1f ps (%s to %s)" $corner $skew $launch $capture]
    }
    set slow_before [expr {abs([lindex [dict get $ps_before slow] 0])}]
    set slow_after [expr {abs([lindex [dict get $ps_after slow] 0])}]
    set fast_before [expr {abs([lindex [dict get $ps_before fast] 0])}]
    set fast_after [expr {abs([lindex [dict get $ps_after fast] 0])}]
    if {$slow_after < $slow_before && $fast_after <= $fast_before} {
        foreach buffer $ps_buffers {
            lacquer_cc_branch_rule [[$buffer findITerm A] getNet] "pair skew"
        }
        puts [format "pair skew: %d buffers stand; worst %.1f ps to %.1f at SS, %.1f to %.1f at FF" \
            [llength $ps_buffers] $slow_before $slow_after $fast_before $fast_after]
    } else {
        foreach buffer $ps_buffers {
            lacquer_cc_unbuffer $buffer
        }
        sta::find_timing
        puts [format "pair skew: the %d buffers are taken out again (worst %.1f to %.1f ps at SS, %.1f to %.1f at FF)" \
            [llength $ps_buffers] $slow_before $slow_after $fast_before $fast_after]
    }
} else {
    puts "pair skew: no buffer"
}
