# Threshold-voltage ECO on the routed database (make eco-vt)
#
# Reads the routed database of the first ECO round (flow variant eco) with
# sign-off's own extraction of it, one SPEF a corner, and mends the last
# misses by swapping cells between the RVT, LVT and SLVT flavours. The three
# flavours of every ASAP7 cell have the same outline, pins and metal in the
# platform's LEF (only the threshold implant layers differ), so no cell
# moves, no net changes and every wire stays as the router left it: the
# timing here is sign-off's, with no drift through a new route. The steps,
# in this order (LACQUER_VT_STEPS):
#
#   setup  the cells of each path under the setup margin at SS, and the
#          buffers of its launch clock path, go one flavour faster, twice
#          at most (RVT to LVT to SLVT)
#   hold   the data cells of each path under the hold margin at FF, TT or
#          SS go one flavour slower, twice at most (SLVT to LVT to RVT),
#          and the LVT buffers of its capture clock path go to SLVT, leaf
#          first, so that the capture edge comes earlier
#   slew   the drivers of pins over the slew limit in any corner go one
#          flavour faster
#   clock  the LVT drivers of register clock pins over the clock slew
#          limit at TT go to SLVT
#
# RVT serves only as the slow end of the hold step: synthesis and the flow
# use LVT and SLVT, and the RVT cells' LEF is read here when the database
# has none of them yet.
#
# A swap stands only if it raises its target (an endpoint's slack, a net's
# slew) and no other figure falls: the worst setup slack at SS and the worst
# hold slack at FF, TT and SS, each held at its value before the swap or at
# the margin, whichever is lower; the total negative setup and hold slack;
# the count of register clock pins over the clock slew limit at TT; the port
# registers over the specification's offset from the clock mean at SS and
# the worst of them, measured again after each clock cell's swap; and the
# worst slew on the swapped cell's output nets at SS, held under the limit.
# No cell moves, so the result goes back as 5_route.odb without placement
# or routing; the database before it stays as 5_route_pre_vt.odb. The cells
# swapped are listed in the stage's reports (vt_swaps.txt).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/signoff_load.tcl
lacquer_signoff_load "vt swap" {slow SS fast FF typ TT}

set vt_block [ord::get_db_block]
set vt_db [ord::get_db]

# RVT masters
# The flow's databases hold the LVT and SLVT libraries only.
if {[$vt_db findMaster INVx1_ASAP7_75t_R] eq "NULL"} {
    set rvt_lef [file join $::env(PLATFORM_DIR) lef asap7sc7p5t_28_R_1x_220121a.lef]
    if {[lsearch -exact $::env(ADDITIONAL_LEFS) $rvt_lef] < 0} {
        error "vt swap: RVT is not among the flow's flavours (ASAP7_USE_VT = $::env(ASAP7_USE_VT))"
    }
    read_lef -library $rvt_lef
}

# Targets, ps: the specification's slew limits (0.32 ns on signal pins at
# SS, 60 ps on register clock pins at TT), and margins over zero slack.
set vt_setup_target [expr {[info exists ::env(LACQUER_VT_SETUP_PS)] ? $::env(LACQUER_VT_SETUP_PS) : 2.0}]
set vt_hold_target  [expr {[info exists ::env(LACQUER_VT_HOLD_PS)] ? $::env(LACQUER_VT_HOLD_PS) : 2.0}]
set vt_slew_limit 320.0
set vt_clock_slew_limit 60.0

foreach corner {slow fast typ} {
    set scene [sta::find_scene $corner]
    if {$scene eq "NULL" || $scene eq ""} {
        error "vt swap: no corner named $corner is loaded"
    }
    set vt_scene($corner) $scene
}

# Flavour ladder
# The next flavour of a master, slower or faster, or "" where there is none
# (the memories, tie cells, the end of the ladder) or where the flow bars it.
set vt_ladder {R L SL}

proc vt_flavour {master_name} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
        return $flavour
    }
    return ""
}

proc vt_next {master_name direction} {
    set flavour [vt_flavour $master_name]
    if {$flavour eq ""} {
        return ""
    }
    set index [lsearch -exact $::vt_ladder $flavour]
    incr index [expr {$direction eq "faster" ? 1 : -1}]
    if {$index < 0 || $index >= [llength $::vt_ladder]} {
        return ""
    }
    regexp {^(.*)_ASAP7_75t_} $master_name -> base
    set other ${base}_ASAP7_75t_[lindex $::vt_ladder $index]
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $other]} {
            return ""
        }
    }
    if {[$::vt_db findMaster $other] eq "NULL"} {
        return ""
    }
    return $other
}

# The same outline and pins, checked on every swap, since a swap that moved
# a pin would leave the routed wires open.
proc vt_swap_master {inst to} {
    set from [$inst getMaster]
    set new [$::vt_db findMaster $to]
    if {[$from getWidth] != [$new getWidth] || [$from getHeight] != [$new getHeight]} {
        error "vt swap: [$from getName] and $to differ in outline"
    }
    foreach mterm [$from getMTerms] {
        if {[$new findMTerm [$mterm getName]] eq "NULL"} {
            error "vt swap: $to has no pin [$mterm getName]"
        }
        set a [[$mterm getBBox] ll]
        set b [[[$new findMTerm [$mterm getName]] getBBox] ll]
        if {$a ne $b} {
            error "vt swap: pin [$mterm getName] of [$from getName] and $to differ"
        }
    }
    $inst swapMaster $new
}

# Figures, ps
proc vt_worst {corner min_max} {
    return [sta::worst_slack -scene $corner -$min_max]
}

proc vt_tns {corner min_max} {
    return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $::vt_scene($corner) $min_max]]
}

# Slack of one endpoint in one corner
proc vt_end_slack {pin corner min_max} {
    set ends [find_timing_paths -to $pin -path_delay $min_max -scenes $corner -group_path_count 1]
    if {[llength $ends] == 0} {
        error "vt swap: no $min_max path to [get_full_name $pin] at $corner"
    }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Register clock pins over the clock slew limit at TT, and the worst, ps
proc vt_clock_pin_slew {pin} {
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach rf {rise fall} {
            set value [$vertex slew_scenes_string $rf [list $::vt_scene(typ)] max 0 3]
            if {![string is double -strict $value]} {
                error "vt swap: unreadable slew '$value' at [get_full_name $pin]"
            }
            set worst [expr {max($worst, $value)}]
        }
    }
    return $worst
}

proc vt_clock_pins_over {} {
    set over {}
    foreach pin $::vt_clock_pins {
        set slew [vt_clock_pin_slew $pin]
        if {$slew > $::vt_clock_slew_limit} {
            lappend over [list $pin $slew]
        }
    }
    return [lsort -real -decreasing -index 1 $over]
}

# Pins over the slew limit in one corner, from the timer's own check
proc vt_slew_pins {corner} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $corner
    set text [sta::redirect_string_end]
    set pins {}
    set marked 0
    foreach line [split $text \n] {
        if {[string match *VIOLATED* $line]} {
            incr marked
        }
        if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
            lappend pins [list $name $slew]
        }
    }
    if {[llength $pins] != $marked} {
        error "vt swap: read [llength $pins] of $marked slew violations in the timer's report"
    }
    return $pins
}

# Timer pin from a name as the timer's reports print it
proc vt_find_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        set pin [sta::find_pin [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq "NULL" || $pin eq ""} {
        error "vt swap: the timer finds no pin $name"
    }
    return $pin
}

# The state that no swap may worsen: worst setup slack at SS, worst hold
# slack at FF, TT and SS, their totals, the register clock pins over the
# clock slew limit, and the port registers' offsets from the clock mean.
# The offsets take about ten seconds, nearly all in the mean over every
# register, and move only when a clock cell changes, so a swap of any other
# cell carries them over.
proc vt_state {{previous ""}} {
    set state [dict create \
        setup [vt_worst slow max] setup_tns [vt_tns slow max] \
        hold_ff [vt_worst fast min] hold_tt [vt_worst typ min] hold_ss [vt_worst slow min] \
        hold_tns [expr {[vt_tns fast min] + [vt_tns typ min] + [vt_tns slow min]}] \
        clock_over [llength [vt_clock_pins_over]]]
    if {$previous eq ""} {
        dict set state port [vt_port_figures]
    } else {
        dict set state port [dict get $previous port]
    }
    return $state
}

# Worst slew at SS over the pins of a cell's output nets, ps
proc vt_output_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set worst [expr {max($worst, -[vt_net_slew_goal $net])}]
    }
    return $worst
}

proc vt_state_holds {before after} {
    set setup_floor [expr {min([dict get $before setup], $::vt_setup_target)}]
    if {[dict get $after setup] < $setup_floor - 0.01} {
        return 0
    }
    foreach key {hold_ff hold_tt hold_ss} {
        set floor [expr {min([dict get $before $key], $::vt_hold_target)}]
        if {[dict get $after $key] < $floor - 0.01} {
            return 0
        }
    }
    if {[dict get $after setup_tns] < [dict get $before setup_tns] - 0.01} {
        return 0
    }
    if {[dict get $after hold_tns] < [dict get $before hold_tns] - 0.01} {
        return 0
    }
    if {[dict get $after clock_over] > [dict get $before clock_over]} {
        return 0
    }
    lassign [dict get $before port] over_before worst_before
    lassign [dict get $after port] over_after worst_after
    if {$over_after > $over_before ||
        $worst_after > max($worst_before, $::vt_port_limit) + 0.01} {
        return 0
    }
    return 1
}

proc vt_report {label} {
    set s [vt_state]
    puts [format "vt swap: %s: setup SS %.1f ps (total %.1f), hold FF %.1f, TT %.1f, SS %.1f ps (total %.1f), %d slew checks over" \
        $label [dict get $s setup] [dict get $s setup_tns] [dict get $s hold_ff] [dict get $s hold_tt] \
        [dict get $s hold_ss] [dict get $s hold_tns] [sta::max_slew_violation_count]]
    foreach corner {slow typ fast} {
        puts [format "vt swap: %s: %d pins over the slew limit at %s" $label [llength [vt_slew_pins $corner]] $corner]
    }
    set over [vt_clock_pins_over]
    set worst [expr {[llength $over] ? [lindex $over 0 1] : 0.0}]
    puts [format "vt swap: %s: %d register clock pins over %.0f ps at TT, worst %.1f ps" \
        $label [llength $over] $::vt_clock_slew_limit $worst]
    lassign [dict get $s port] port_over port_worst
    puts [format "vt swap: %s: %d port registers over %.1f ps from the clock mean at SS, worst %.1f ps" \
        $label $port_over $::vt_port_limit $port_worst]
}

# A trial swap: it stands if the goal (a script returning a figure, higher
# being better) rises by more than 0.05 ps and the state holds.
# The state is kept between trials: a swap that does not stand is undone,
# and the timer then gives the same figures again.
set vt_swaps {}
set vt_current ""
proc vt_try {inst goal step direction {min_gain 0.05}} {
    set from [[$inst getMaster] getName]
    set to [vt_next $from $direction]
    if {$to eq "" || [$inst isDoNotTouch]} {
        return 0
    }
    if {$::vt_current eq ""} {
        set ::vt_current [vt_state]
    }
    set goal_before [uplevel #0 $goal]
    set slew_before [vt_output_slew $inst]
    vt_swap_master $inst $to
    set goal_after [uplevel #0 $goal]
    set slew_after [vt_output_slew $inst]
    if {$goal_after > $goal_before + $min_gain &&
        $slew_after <= max($slew_before, $::vt_slew_limit)} {
        if {[vt_is_clock_cell $inst]} {
            set after [vt_state]
        } else {
            set after [vt_state $::vt_current]
        }
        if {[vt_state_holds $::vt_current $after]} {
            set ::vt_current $after
            lappend ::vt_swaps [list $step [$inst getName] $from $to \
                [format %.1f $goal_before] [format %.1f $goal_after]]
            return 1
        }
    }
    vt_swap_master $inst $from
    return 0
}

# Cells of the clock network: buffers, inverters and gates whose output
# drives a register clock pin or another clock cell
proc vt_is_clock_cell {inst} {
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
        return 1
    }
    if {![string match BUF* $name] && ![string match INV* $name]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK"} {
            return 1
        }
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set mterm [[$load getMTerm] getName]
            set master [[[$load getInst] getMaster] getName]
            if {$mterm in {CLK} || [string match ICG* $master]} {
                return 1
            }
        }
    }
    return 0
}

# Cells of a path: the data path's cells from end to start, and the cells
# of its launch and capture clock paths from the register back to the port
proc vt_insts {pins} {
    set insts {}
    set seen [dict create]
    foreach pin $pins {
        if {[sta::Pin_is_top_level_port $pin]} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set name [$inst getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        lappend insts $inst
    }
    return $insts
}

# Port registers and their offsets from the clock mean at SS, from
# flow/port_tap.tcl, which with LACQUER_PORT_TAP_MOVES = 0 moves nothing.
# The specification holds each within 5% of the clk period (55.6 ps).
set vt_port_limit 55.6
set ::env(LACQUER_PORT_TAP_MOVES) 0
source $::env(PROJECT_DIR)/flow/port_tap.tcl
proc vt_port_figures {} {
    global pt_registers pt_mean
    set pt_mean [mean_clock_arrival clk slow]
    set worst 0.0
    set over 0
    dict for {name entry} $pt_registers {
        set arrival [lacquer_pt_arrival [sta::find_pin "[lindex $entry 1]/CLK"]]
        if {$arrival eq ""} {
            error "vt swap: no clock arrival at $name/CLK"
        }
        set offset [expr {abs($arrival - $pt_mean)}]
        set worst [expr {max($worst, $offset)}]
        if {$offset > $::vt_port_limit} {
            incr over
        }
    }
    return [list $over $worst]
}

# Clock cells above a register, from its leaf driver up to the port
proc vt_clock_chain {inst} {
    set chain {}
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        return {}
    }
    set net [$iterm getNet]
    for {set hops 0} {$hops < 32 && $net ne "NULL"} {incr hops} {
        set driver [lacquer_pt_driver $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        set name [[$cell getMaster] getName]
        if {[string match BUF* $name] || [string match INV* $name]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[string match ICG* $name]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            break
        }
        lappend chain $cell
    }
    return $chain
}

set vt_clock_pins [all_registers -clock_pins]
if {[llength $vt_clock_pins] == 0} {
    error "vt swap: no register clock pins"
}

set vt_steps [expr {[info exists ::env(LACQUER_VT_STEPS)] ? $::env(LACQUER_VT_STEPS) : "setup hold slew clock"}]
foreach step $vt_steps {
    if {$step ni {setup hold slew clock}} {
        error "vt swap: unknown step $step"
    }
}
puts "vt swap: steps $vt_steps, setup margin $vt_setup_target ps, hold margin $vt_hold_target ps"
vt_report "before"


# Setup at SS
# Each failing endpoint, worst first: its data path's LVT cells, then the
# LVT buffers of its launch clock path (an earlier launch), each tried in
# SLVT for as long as the endpoint stays under the margin.
proc vt_setup_step {} {
    set earlier 0
    set fixed 0
    set left 0
    # The timer's path objects do not outlive a swap, so every endpoint's
    # cells are read first.
    set todo {}
    foreach pe [find_timing_paths -path_delay max -scenes slow -slack_max $::vt_setup_target \
            -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
        set cands [vt_insts [[$pe path] pins]]
        set start [lindex $cands end]
        if {[$start findITerm CLK] ne "NULL"} {
            lappend cands {*}[vt_clock_chain $start]
        }
        lappend todo [list [get_full_name [$pe pin]] $cands]
    }
    foreach item $todo {
        lassign $item name cands
        set goal [list vt_end_slack [vt_find_pin $name] slow max]
        set slack [uplevel #0 $goal]
        if {$slack >= $::vt_setup_target} {
            incr earlier
            continue
        }
        # RVT cells on the path are hold buffers of earlier rounds, so each
        # cell may go two flavours faster (RVT to LVT to SLVT).
        foreach pass {1 2} {
            foreach inst $cands {
                if {[uplevel #0 $goal] >= $::vt_setup_target} break
                if {[vt_flavour [[$inst getMaster] getName]] ni {R L}} continue
                vt_try $inst $goal setup faster
            }
        }
        set after [uplevel #0 $goal]
        puts [format "vt swap: setup %s from %.1f to %.1f ps" $name $slack $after]
        if {$after >= $::vt_setup_target} {incr fixed} else {incr left}
    }
    puts "vt swap: setup: [llength $todo] endpoints under the margin, $fixed brought to it, $earlier by earlier swaps, $left left"
}

# Hold at FF, TT and SS
# Each failing endpoint, worst first: its data path's cells tried one
# flavour slower, in two passes (SLVT to LVT, then LVT to RVT), then the
# LVT buffers of its capture clock path tried in SLVT (an earlier capture
# edge), leaf first. The data cells go first because a clock buffer's swap
# moves every register below it.
proc vt_hold_step {} {
    set earlier 0
    set fixed 0
    set left 0
    set todo {}
    set seen [dict create]
    foreach corner {fast typ slow} {
        foreach pe [find_timing_paths -path_delay min -scenes $corner -slack_max $::vt_hold_target \
                -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
            set name [get_full_name [$pe pin]]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            set data {}
            foreach inst [vt_insts [[$pe path] pins]] {
                if {[vt_flavour [[$inst getMaster] getName]] in {SL L} && ![vt_is_clock_cell $inst]} {
                    lappend data $inst
                }
            }
            set clock {}
            set end_inst [[sta::sta_to_db_pin [$pe pin]] getInst]
            if {[$end_inst findITerm CLK] ne "NULL"} {
                foreach inst [vt_clock_chain $end_inst] {
                    if {[vt_flavour [[$inst getMaster] getName]] eq "L"} {
                        lappend clock $inst
                    }
                }
            }
            lappend todo [list $name $corner $data $clock]
        }
    }
    foreach item $todo {
        lassign $item name corner data clock
        set goal [list vt_end_hold [vt_find_pin $name]]
        set slack [uplevel #0 $goal]
        if {$slack >= $::vt_hold_target} {
            incr earlier
            continue
        }
        # A clock buffer that an earlier endpoint's swap has already turned
        # is not turned back.
        set tries {}
        foreach pass {1 2} {
            foreach inst $data {
                lappend tries $inst slower
            }
        }
        foreach inst $clock {
            lappend tries $inst faster
        }
        foreach {inst direction} $tries {
            if {[uplevel #0 $goal] >= $::vt_hold_target} break
            if {$direction eq "faster" && [vt_flavour [[$inst getMaster] getName]] ne "L"} continue
            vt_try $inst $goal hold $direction
        }
        set after [uplevel #0 $goal]
        puts [format "vt swap: hold %s (%s first) from %.1f to %.1f ps" $name $corner $slack $after]
        if {$after >= $::vt_hold_target} {incr fixed} else {incr left}
    }
    puts "vt swap: hold: [llength $todo] endpoints under the margin, $fixed brought to it, $earlier by earlier swaps, $left left"
    return $left
}

# Worst hold slack of one endpoint over FF, TT and SS, ps
proc vt_end_hold {pin} {
    return [expr {min([vt_end_slack $pin fast min], [vt_end_slack $pin typ min], [vt_end_slack $pin slow min])}]
}

# Slew at SS
# The driver of each pin over the limit, tried in SLVT.
proc vt_slew_step {} {
    set pins {}
    foreach corner {slow typ fast} {
        lappend pins {*}[vt_slew_pins $corner]
    }
    set tried [dict create]
    set swapped 0
    foreach item $pins {
        lassign $item name slew
        set pin [vt_find_pin $name]
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} continue
        set driver [lacquer_pt_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[dict exists $tried [$inst getName]]} continue
        dict set tried [$inst getName] 1
        if {[vt_flavour [[$inst getMaster] getName]] ne "L"} {
            puts "vt swap: slew at $name: driver [$inst getName] is [[$inst getMaster] getName], left"
            continue
        }
        set goal [list vt_net_slew_sum_goal $net]
        if {[vt_try $inst $goal slew faster]} {
            incr swapped
        } else {
            puts "vt swap: slew at $name: driver [$inst getName] in SLVT does not stand, left"
        }
    }
    puts "vt swap: slew: [llength $pins] pin checks over in the three corners, [dict size $tried] drivers, $swapped swapped"
}

# Worst slew over a net's pins in each corner, ps, as a list for slow,
# typ and fast
proc vt_net_slews {net} {
    set worst [dict create slow 0.0 typ 0.0 fast 0.0]
    foreach iterm [$net getITerms] {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
            error "vt swap: no timer pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach vertex [$pin vertices] {
            foreach corner {slow typ fast} {
                foreach rf {rise fall} {
                    set value [$vertex slew_scenes_string $rf [list $::vt_scene($corner)] max 0 3]
                    if {![string is double -strict $value]} {
                        error "vt swap: unreadable slew '$value'"
                    }
                    dict set worst $corner [expr {max([dict get $worst $corner], $value)}]
                }
            }
        }
    }
    return [dict values $worst]
}

# Minus the worst slew over a net's pins at SS, ps
proc vt_net_slew_goal {net} {
    return [expr {-[lindex [vt_net_slews $net] 0]}]
}

# Minus the sum over the three corners of a net's worst slew, ps
proc vt_net_slew_sum_goal {net} {
    lassign [vt_net_slews $net] slow typ fast
    return [expr {-($slow + $typ + $fast)}]
}

# Clock slew at TT
# The clock driver of each register clock pin over the limit, tried in
# SLVT, worst first.
proc vt_clock_step {} {
    set over [vt_clock_pins_over]
    set tried [dict create]
    set swapped 0
    foreach item $over {
        lassign $item pin slew
        set net [[sta::sta_to_db_pin $pin] getNet]
        set driver [lacquer_pt_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[dict exists $tried [$inst getName]]} continue
        dict set tried [$inst getName] 1
        if {[vt_flavour [[$inst getMaster] getName]] ne "L"} continue
        set goal [list vt_clock_goal $net]
        if {[vt_try $inst $goal clock faster 0.5]} {
            incr swapped
        }
    }
    puts "vt swap: clock: [llength $over] register clock pins over at TT, [dict size $tried] drivers, $swapped swapped"
}

# Minus the worst register clock-pin slew at TT on a net, ps
proc vt_clock_goal {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
            error "vt swap: no timer pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set worst [expr {max($worst, [vt_clock_pin_slew $pin])}]
    }
    return [expr {-$worst}]
}

# The hold step runs again while endpoints are left and its last round
# gained, since a later endpoint's swap can open cells that an earlier one
# could not use, three rounds at most.
foreach step $vt_steps {
    if {$step eq "hold"} {
        for {set round 1} {$round <= 3} {incr round} {
            set worst_before [vt_worst fast min]
            set left [vt_hold_step]
            puts [format "vt swap: hold round %d: %d endpoints left, worst FF from %.1f to %.1f ps" \
                $round $left $worst_before [vt_worst fast min]]
            if {$left == 0 || [vt_worst fast min] <= $worst_before + 0.05} break
        }
    } else {
        vt_${step}_step
    }
    vt_report "after $step"
}

# Swaps and result
set vt_list [open $::env(REPORTS_DIR)/vt_swaps.txt w]
puts $vt_list "# step cell from to goal_before goal_after (ps)"
foreach swap $vt_swaps {
    puts $vt_list [join $swap " "]
}
close $vt_list
puts "vt swap: [llength $vt_swaps] cells swapped (list in vt_swaps.txt)"
vt_report "after"

file rename -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_pre_vt.odb
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
