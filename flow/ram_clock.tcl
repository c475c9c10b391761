# RAM clock pins toward the clk mean, and their buffers off the channels'
# one-side-fed ends (sourced by flow/eco.tcl)
#
# The plan hangs each RAM's clock pin on a buffer of its own within 50 ps of
# the clk mean. The tree builder's latency balancing can put chains of delay
# buffers (delaybuf_*, one load each) above those buffers; on the Gram
# banks' clock they made the pins late and loaded the rails at the channels'
# ends (runs/power.rst and runs/clock-tree.rst, sections on the sixth
# round).
#
# Every such chain above a RAM clock pin on clk is found by walking up from
# the pin through buffers. For k = 0 to the chain's length, each RAM's
# offset from the clk mean at SS, TT and FF is predicted with the k buffers
# nearest the RAMs taken out, from each buffer's own stage delay (the next
# cell's input less its own input arrival; the cells are alike, so the
# driver above sees the same load). With LACQUER_RAM_CLOCK_ADD = n (default
# 0), k runs from -n, and a negative k adds |k| buffers of the chain's cell
# below its last buffer, each predicted at that buffer's cell delay alone:
# the wire to the load moves to the added buffer's output, and the last
# buffer then drives a short net, as the buffers inside a chain do. The k
# with the smallest worst offset over the chain's RAMs and the three corners
# is taken, the larger k where two lie within 0.5 ps, and none where the
# chain's RAMs already stand within LACQUER_RAM_CLOCK_KEEP_PS (default 0) of
# the mean at every corner. A buffer is taken out
# by moving its loads to its input net; an added one stands at the last
# buffer's place until the ECO legalizes it, so its input wire is short.
#
# The prediction holds only for the wires that the timer reads: the nets
# that an edit changes keep no parasitics until the next extraction, and
# the moves below change wires that the timer still reads as they were. So
# the first run (make eco-clk) takes buffers out and moves them, and a
# second run on sign-off's extraction of the routed result (make
# eco-clk-hold, LACQUER_RAM_CLOCK_ADD = 3, no moves) reads the offsets that
# the route gave and trims each chain again, by buffers whose own wires are
# short, where its RAMs stand more than LACQUER_RAM_CLOCK_KEEP_PS = 25 ps,
# half the plan's bound, off the mean, so that a chain already near the
# mean keeps its cells and their load on the rails (runs/clock-tree.rst,
# section RAM clock pins after the route).
#
# The rows of each channel between the banks start 1 um from a bank's edge,
# and the M5 straps nearest that edge lie over the bank or its halo, where
# no rail runs, so the rails between the edge and the first strap of each
# rail inside the channel are fed from one side only (runs/power.rst,
# section Drop by layer on the third pass's tree). After the removals, every
# buffer on a clock path from a clock gate down to a Gram bank's clock pin
# that stands in such an end moves along its row to the first free site
# LACQUER_RAM_CLOCK_CLEAR_UM (1.0 um) or more beyond both rails' first
# straps, unless one of its nets has more wire delay at SS than
# LACQUER_RAM_CLOCK_MOVE_WIRE_PS (5 ps) on the extraction: the ECO routes a
# moved cell's nets again, and a long net can come back with a wire delay
# far from the one the timer read. On the rebuilt chain's threshold-swap
# round (eco_vt, sign-off's extraction) the banks' gated clock net
# (clk_banks, from the gate to clkbuf_0_clk_banks) runs 162 um on M2 and M3
# with 86 ps of wire delay at SS and 82 ps at FF. The fifth pass's sixth
# round moved clkbuf_0_clk_banks by 2.9 um, and its routed layout read the
# banks 46 to 67 ps before the mean at SS and 41 to 55 ps before it at FF
# where the step had predicted them within 5.8 ps: alike at both corners,
# as a change of wire delay is and a change of cell delay is not
# (runs/clock-tree.rst, section RAM clock pins after the route).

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

set rc_add [expr {[info exists ::env(LACQUER_RAM_CLOCK_ADD)] ? $::env(LACQUER_RAM_CLOCK_ADD) : 0}]
set rc_moves [expr {[info exists ::env(LACQUER_RAM_CLOCK_MOVES)] ? $::env(LACQUER_RAM_CLOCK_MOVES) : 1}]
set rc_keep_ps [expr {[info exists ::env(LACQUER_RAM_CLOCK_KEEP_PS)] ? $::env(LACQUER_RAM_CLOCK_KEEP_PS) : 0.0}]
if {![string is integer -strict $rc_add] || $rc_add < 0 || $rc_moves ni {0 1}} {
    error "ram clock: LACQUER_RAM_CLOCK_ADD is '$rc_add' and LACQUER_RAM_CLOCK_MOVES '$rc_moves'"
}
set rc_removed 0
set rc_added 0
dict for {top chain} $rc_chains {
    # Stage delay of each buffer (to its load's input) and its cell delay
    # alone, per corner
    set stages {}
    set cells {}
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
        set cell [dict create]
        foreach corner $cc_corners {
            set from [lacquer_cc_arrival [lacquer_cc_pin $inst A] $corner]
            set at_out [lacquer_cc_arrival [lacquer_cc_pin $inst Y] $corner]
            set to [lacquer_cc_arrival [lacquer_cc_pin [$load getInst] [[$load getMTerm] getName]] $corner]
            if {$from eq "" || $at_out eq "" || $to eq ""} {
                error "ram clock: no clk arrival across $name at the $corner corner"
            }
            dict set stage $corner [expr {$to - $from}]
            dict set cell $corner [expr {$at_out - $from}]
        }
        lappend stages $stage
        lappend cells $cell
        puts [format "ram clock:   %s stage %s; cell alone %s" $name [lacquer_cc_text $stage] [lacquer_cc_text $cell]]
    }
    # Predicted worst offset with the last k buffers out, or -k added
    set best_k 0
    set best_cost ""
    for {set k [expr {-$rc_add}]} {$k <= [llength $chain]} {incr k} {
        set cut [dict create]
        foreach corner $cc_corners {
            dict set cut $corner 0.0
        }
        if {$k < 0} {
            foreach corner $cc_corners {
                dict set cut $corner [expr {$k * [dict get [lindex $cells end] $corner]}]
            }
        }
        foreach stage [lrange $stages end-[expr {$k - 1}] end] {
            if {$k <= 0} break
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
        if {$k < 0} {
            puts [format "ram clock:   %d added below the %d: worst %.1f ps predicted" [expr {-$k}] [llength $chain] $cost]
        } else {
            puts [format "ram clock:   %d of %d out: worst %.1f ps predicted" $k [llength $chain] $cost]
        }
        if {$k == 0} {
            set kept_cost $cost
        }
        if {$best_cost eq "" || $cost < $best_cost + 0.5} {
            if {$best_cost eq "" || $cost < $best_cost} {
                set best_cost $cost
            }
            set best_k $k
        }
    }
    if {$best_k != 0 && $kept_cost <= $rc_keep_ps} {
        puts [format "ram clock: %s's RAMs stand within %.1f ps of the mean (bound %.1f ps); the chain stays" \
            $top $kept_cost $rc_keep_ps]
        set best_k 0
        set best_cost $kept_cost
    }
    foreach name [lreverse [lrange $chain end-[expr {$best_k - 1}] end]] {
        if {$best_k <= 0} break
        lacquer_cc_remove [$cc_block findInst $name]
        incr rc_removed
    }
    if {$best_k >= 0} {
        puts [format "ram clock: %d of the %d delay buffers from %s taken out (worst %.1f ps predicted)" \
            $best_k [llength $chain] $top $best_cost]
    }
    # Buffers added below the last one, each taking over all its loads
    set last [$cc_block findInst [lindex $chain end]]
    for {set n 0} {$n < -$best_k} {incr n} {
        set out [[$last findITerm Y] getNet]
        set loads {}
        foreach iterm [$out getITerms] {
            if {[$iterm getInst] ne $last} {
                lappend loads $iterm
            }
        }
        lassign [$last getLocation] x y
        set added [lacquer_cc_buffer ram_clock [[$last getMaster] getName] $out $loads $x $y]
        lacquer_cc_branch_rule $out "ram clock"
        lacquer_cc_branch_rule [[$added findITerm Y] getNet] "ram clock"
        incr rc_added
        puts "ram clock: [$added getName] ([[$last getMaster] getName]) added below [$last getName]"
        set last $added
    }
    if {$best_k < 0} {
        puts [format "ram clock: %d delay buffers added below %s's chain of %d (worst %.1f ps predicted)" \
            [expr {-$best_k}] $top [llength $chain] $best_cost]
    }
}

# Buffers on the Gram banks' clock paths at the one-side-fed channel ends
set rc_clear [expr {[info exists ::env(LACQUER_RAM_CLOCK_CLEAR_UM)] ? $::env(LACQUER_RAM_CLOCK_CLEAR_UM) : 1.0}]
set rc_dbu [$cc_block getDbUnitsPerMicron]
foreach net {VDD VSS} {
    set rc_straps($net) {}
    foreach swire [[$cc_block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            lappend rc_straps($net) [expr {([$box xMin] + [$box xMax]) / 2.0 / $rc_dbu}]
        }
    }
    set rc_straps($net) [lsort -real -unique $rc_straps($net)]
    if {[llength $rc_straps($net)] == 0} {
        error "ram clock: no M5 strap of $net"
    }
}
set rc_macros {}
foreach inst [$cc_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend rc_macros [list [expr {[$box xMin] / double($rc_dbu)}] [expr {[$box xMax] / double($rc_dbu)}] \
            [expr {[$box yMin] / double($rc_dbu)}] [expr {[$box yMax] / double($rc_dbu)}]]
    }
}
set rc_path_cells [dict create]
foreach inst [$cc_block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_gram_banks/* [$inst getName]]} continue
    set net [[$inst findITerm clk] getNet]
    for {set hops 0} {$hops < 32 && $net ne "NULL"} {incr hops} {
        set driver [lacquer_cc_driver $net]
        if {$driver eq ""} break
        set driver_inst [$driver getInst]
        if {![string match BUF* [[$driver_inst getMaster] getName]]} break
        dict set rc_path_cells [$driver_inst getName] 1
        set net [[$driver_inst findITerm A] getNet]
    }
}
# The first free site in an instance's row from x onward (direction 1 east,
# -1 west), on the row's site grid, in database units; "" where none
proc lacquer_rc_free_site {inst x direction} {
    global cc_block
    set box [$inst getBBox]
    set y [$box yMin]
    set width [expr {[$box xMax] - [$box xMin]}]
    set row ""
    foreach candidate [$cc_block getRows] {
        lassign [$candidate getOrigin] ox oy
        set candidate_box [$candidate getBBox]
        if {$oy == $y && [$candidate_box xMin] <= [$box xMin] && [$candidate_box xMax] >= [$box xMax]} {
            set row $candidate
            break
        }
    }
    if {$row eq ""} {
        return ""
    }
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set busy {}
    foreach other [$cc_block getInsts] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= $y || [$other_box yMin] >= $y + [$box getDY]} continue
        if {[$other_box xMax] < [$row_box xMin] || [$other_box xMin] > [$row_box xMax]} continue
        lappend busy [list [$other_box xMin] [$other_box xMax]]
    }
    set x [expr {[$row_box xMin] + int(round(double($x - [$row_box xMin]) / $site)) * $site}]
    for {set step 0} {$step < 400} {incr step} {
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
            return ""
        }
        set clash 0
        foreach span $busy {
            lassign $span bx0 bx1
            if {$bx0 < $x + $width && $bx1 > $x} {
                set clash 1
                break
            }
        }
        if {!$clash} {
            return $x
        }
        set x [expr {$x + $direction * $site}]
    }
    return ""
}

# The largest wire delay at SS, in ps, from a net's driver to any of its
# loads that the clock reaches, on the wires that the timer reads
proc lacquer_rc_wire_ps {net} {
    set driver [lacquer_cc_driver $net]
    if {$driver eq ""} {
        error "ram clock: [$net getName] has no driver cell"
    }
    set from [lacquer_cc_arrival [lacquer_cc_pin [$driver getInst] [[$driver getMTerm] getName]] slow]
    if {$from eq ""} {
        error "ram clock: no clk arrival at the driver of [$net getName]"
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        set to [lacquer_cc_arrival [lacquer_cc_pin [$iterm getInst] [[$iterm getMTerm] getName]] slow]
        if {$to ne ""} {
            set worst [expr {max($worst, $to - $from)}]
        }
    }
    return $worst
}
set rc_move_wire_ps [expr {[info exists ::env(LACQUER_RAM_CLOCK_MOVE_WIRE_PS)] ? $::env(LACQUER_RAM_CLOCK_MOVE_WIRE_PS) : 5.0}]
# Arrivals after the removals and additions
sta::find_timing

set rc_moved 0
if {!$rc_moves} {
    puts "ram clock: no moves (LACQUER_RAM_CLOCK_MOVES = 0)"
    set rc_path_cells [dict create]
}
foreach name [lsort [dict keys $rc_path_cells]] {
    set inst [$cc_block findInst $name]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($rc_dbu)}]
    set x1 [expr {[$box xMax] / double($rc_dbu)}]
    set y0 [expr {[$box yMin] / double($rc_dbu)}]
    set target ""
    foreach macro $rc_macros {
        lassign $macro mx0 mx1 my0 my1
        if {$y0 < $my0 || $y0 > $my1} continue
        # A bank to the west: the first strap of each rail past its halo
        if {$mx1 <= $x0 && $x0 - $mx1 < 10.0} {
            set first {}
            foreach net {VDD VSS} {
                foreach x $rc_straps($net) {
                    if {$x > $mx1 + 1.0} {
                        lappend first $x
                        break
                    }
                }
            }
            set edge [tcl::mathfunc::max {*}$first]
            if {$x0 < $edge} {
                set target [expr {$edge + $rc_clear}]
            }
        }
        # A bank to the east: the last strap of each rail before its halo
        if {$mx0 >= $x1 && $mx0 - $x1 < 10.0} {
            set last {}
            foreach net {VDD VSS} {
                set found ""
                foreach x $rc_straps($net) {
                    if {$x < $mx0 - 1.0} {
                        set found $x
                    }
                }
                lappend last $found
            }
            set edge [tcl::mathfunc::min {*}$last]
            if {$x1 > $edge} {
                set target [expr {$edge - $rc_clear - ($x1 - $x0)}]
            }
        }
    }
    if {$target eq ""} continue
    # A moved cell's nets are routed again, and the route can give a long
    # net a wire delay far from the one the timer reads now, so a buffer on
    # a net with more wire delay than the bound stays
    set long {}
    foreach term {A Y} {
        set net [[$inst findITerm $term] getNet]
        set wire [lacquer_rc_wire_ps $net]
        if {$wire > $rc_move_wire_ps} {
            lappend long [format "%s %.1f ps" [$net getName] $wire]
        }
    }
    if {[llength $long]} {
        puts [format "ram clock: %s at x = %.3f um stays, its nets' wire delay at SS is over %.1f ps (%s)" \
            $name $x0 $rc_move_wire_ps [join $long ", "]]
        continue
    }
    set direction [expr {$target > $x0 ? 1 : -1}]
    set placed [lacquer_rc_free_site $inst [expr {int(round($target * $rc_dbu))}] $direction]
    if {$placed eq ""} {
        puts [format "ram clock: %s at x = %.3f um stays, no free site in its row" $name $x0]
        continue
    }
    $inst setLocation $placed [$box yMin]
    set target [expr {$placed / double($rc_dbu)}]
    incr rc_moved
    puts [format "ram clock: %s moved from x = %.3f to %.3f um (row at y = %.2f um), off the channel's one-side-fed end" \
        $name $x0 $target $y0]
}
puts "ram clock: $rc_moved buffers on the Gram banks' clock paths moved off the channels' one-side-fed ends"

sta::find_timing
set rc_means [lacquer_cc_means]
dict for {top rams} $rc_rams {
    foreach ram $rams {
        lassign $ram name before
        set after [lacquer_cc_offsets [lacquer_cc_pin [$cc_block findInst $name] clk] $rc_means]
        puts [format "ram clock: %s from %s to %s" $name [lacquer_cc_text $before] [lacquer_cc_text $after]]
    }
}
puts "ram clock: $rc_removed delay buffers taken out, $rc_added added"
