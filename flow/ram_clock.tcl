# RAM clock pins back toward the clk mean (sourced by flow/eco.tcl)
#
# The plan hangs each RAM's clock pin on a buffer of its own within 50 ps of
# the clk mean. On the fifth pass the tree builder's latency balancing put a
# chain of four BUFx16f delay buffers on each of the two branches of the
# Gram banks' gated clock (delaybuf_123 to 126 above banks a0, a1, b0 and
# b1, delaybuf_127 to 130 above a2, a3, b2 and b3), and the eight banks'
# clock pins stood 50 to 72 ps after the clk mean at SS. The chains sit in
# the top two rows at the west ends of the channels beside banks a1 and a2,
# whose rails only one M5 strap feeds, and they drew enough there to raise
# the static IR drop of those rows by up to 5 mV above the rows below them
# (runs/power.rst, section The sixth round's layout).
#
# Every chain of the builder's delay buffers (delaybuf_*, one load each)
# above a RAM clock pin on clk is found by walking up from the pin through
# buffers. For k = 0 to the chain's length, each RAM's offset from the clk
# mean at SS, TT and FF is predicted with the k buffers nearest the RAMs
# taken out, from each buffer's own stage delay (the next cell's input less
# its own input arrival; the cells are alike, so the driver above sees the
# same load). The k with the smallest worst offset over the chain's RAMs
# and the three corners is taken, the larger k where two lie within 0.5 ps.
# A buffer is taken out by moving its loads to its input net.

source $::env(PROJECT_DIR)/flow/clock_common.tcl

sta::find_timing
set rc_means [lacquer_cc_means]
set rc_chains [dict create]
set rc_rams [dict create]
set rc_other 0
foreach inst [$cc_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[lacquer_cc_arrival [lacquer_cc_pin $inst clk] slow] eq ""} {
        incr rc_other
        continue
    }
    set chain {}
    set net [$iterm getNet]
    for {set hops 0} {$hops < 32} {incr hops} {
        set driver [lacquer_cc_driver $net]
        if {$driver eq ""} break
        set driver_inst [$driver getInst]
        if {![string match BUF* [[$driver_inst getMaster] getName]]} break
        set in [[$driver_inst findITerm A] getNet]
        if {$in eq "NULL"} break
        if {[string match delaybuf_* [$driver_inst getName]] && [llength [$net getITerms]] == 2} {
            set chain [linsert $chain 0 [$driver_inst getName]]
        } elseif {[llength $chain]} {
            break
        }
        set net $in
    }
    set offsets [lacquer_cc_offsets [lacquer_cc_pin $inst clk] $rc_means]
    puts [format "ram clock: %s %s; delay buffers above it: %s" [$inst getName] \
        [lacquer_cc_text $offsets] [expr {[llength $chain] ? [join $chain { }] : "none"}]]
    if {[llength $chain] == 0} continue
    dict set rc_chains [lindex $chain 0] $chain
    dict lappend rc_rams [lindex $chain 0] [list [$inst getName] $offsets]
}
if {[dict size $rc_rams] == 0 && $rc_other == 0} {
    puts "ram clock: no RAM clock pin has delay buffers above it"
}

set rc_removed 0
dict for {top chain} $rc_chains {
    # Stage delay of each buffer, per corner
    set stages {}
    foreach name $chain {
        set inst [$cc_block findInst $name]
        set out [[$inst findITerm Y] getNet]
        set load ""
        foreach iterm [$out getITerms] {
            if {[$iterm getInst] ne $inst} {
                set load $iterm
            }
        }
        if {$load eq ""} {
            error "ram clock: $name has no load"
        }
        set stage [dict create]
        foreach corner $cc_corners {
            set from [lacquer_cc_arrival [lacquer_cc_pin $inst A] $corner]
            set to [lacquer_cc_arrival [lacquer_cc_pin [$load getInst] [[$load getMTerm] getName]] $corner]
            if {$from eq "" || $to eq ""} {
                error "ram clock: no clk arrival across $name at the $corner corner"
            }
            dict set stage $corner [expr {$to - $from}]
        }
        lappend stages $stage
        puts [format "ram clock:   %s stage %s" $name [lacquer_cc_text $stage]]
    }
    # Predicted worst offset with the last k buffers out
    set best_k 0
    set best_cost ""
    for {set k 0} {$k <= [llength $chain]} {incr k} {
        set cut [dict create]
        foreach corner $cc_corners {
            dict set cut $corner 0.0
        }
        foreach stage [lrange $stages end-[expr {$k - 1}] end] {
            if {$k == 0} break
            foreach corner $cc_corners {
                dict set cut $corner [expr {[dict get $cut $corner] + [dict get $stage $corner]}]
            }
        }
        set cost 0.0
        foreach ram [dict get $rc_rams $top] {
            lassign $ram name offsets
            foreach corner $cc_corners {
                set cost [expr {max($cost, abs([dict get $offsets $corner] - [dict get $cut $corner]))}]
            }
        }
        puts [format "ram clock:   %d of %d out: worst %.1f ps predicted" $k [llength $chain] $cost]
        if {$best_cost eq "" || $cost < $best_cost + 0.5} {
            if {$best_cost eq "" || $cost < $best_cost} {
                set best_cost $cost
            }
            set best_k $k
        }
    }
    foreach name [lreverse [lrange $chain end-[expr {$best_k - 1}] end]] {
        if {$best_k == 0} break
        lacquer_cc_remove [$cc_block findInst $name]
        incr rc_removed
    }
    puts [format "ram clock: %d of the %d delay buffers from %s taken out (worst %.1f ps predicted)" \
        $best_k [llength $chain] $top $best_cost]
}

sta::find_timing
set rc_means [lacquer_cc_means]
dict for {top rams} $rc_rams {
    foreach ram $rams {
        lassign $ram name before
        set after [lacquer_cc_offsets [lacquer_cc_pin [$cc_block findInst $name] clk] $rc_means]
        puts [format "ram clock: %s from %s to %s" $name [lacquer_cc_text $before] [lacquer_cc_text $after]]
    }
}
puts "ram clock: $rc_removed delay buffers taken out"
