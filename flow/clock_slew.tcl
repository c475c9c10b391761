# Clock slew at TT (sourced by flow/eco.tcl, with a corner named typ loaded)
#
# The specification holds clock-pin slew at TT to 60 ps. The tree builder
# sizes for the Liberty's limit, and the third pass's routed tree had 65
# clock pins over 60 ps (worst 112 ps, in the beam scorer). Every clock net
# from the clk and pclk ports through buffers and gates whose worst load pin
# is over the target at TT gets its driver one size up, for a few rounds.
# The trunk is held and stays as it is.

source $::env(PROJECT_DIR)/flow/parasitics_update.tcl

set cs_target_ps [expr {[info exists ::env(LACQUER_CLOCK_SLEW_PS)] ? $::env(LACQUER_CLOCK_SLEW_PS) : 54.0}]
set cs_scene [sta::find_scene typ]
if {$cs_scene eq "NULL" || $cs_scene eq ""} {
    error "clock slew: no corner named typ is loaded"
}
set cs_block [ord::get_db_block]

# LACQUER_CLOCK_SPLIT: 0, 1 or buffers (below)
set cs_split_mode [expr {[info exists ::env(LACQUER_CLOCK_SPLIT)] ? $::env(LACQUER_CLOCK_SPLIT) : 1}]
if {$cs_split_mode ni {0 1 buffers}} {
    error "clock slew: LACQUER_CLOCK_SPLIT is '$cs_split_mode', not 0, 1 or buffers"
}
set cs_ladders {
    {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}

# Timer pin of a load
# The database's names already escape the brackets of generate blocks, so
# escaping them again finds no pin there, and the first ECO round, which
# looks pins up that way, measured only the loads outside generate blocks.
# It keeps that lookup so that its layout is rebuilt as recorded; the
# buffers mode (second round) takes the names as they stand.
proc lacquer_cs_pin {iterm} {
    global cs_split_mode
    set name [[$iterm getInst] getName]
    if {$cs_split_mode ne "buffers"} {
        set name [string map {[ \\[ ] \\]} $name]
    }
    return [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
}

# Worst slew at TT over a net's load pins, ps
proc lacquer_cs_net_slew {net} {
    global cs_scene
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [lacquer_cs_pin $iterm]
        if {$pin eq "NULL" || $pin eq ""} continue
        foreach vertex [$pin vertices] {
            foreach rf {rise fall} {
                set value [$vertex slew_scenes_string $rf [list $cs_scene] max 0 3]
                if {![string is double -strict $value]} {
                    error "clock slew: unreadable slew '$value' at [$iterm getInst] [[$iterm getMTerm] getName]"
                }
                set worst [expr {max($worst, $value)}]
            }
        }
    }
    return $worst
}

# Clock nets and their drivers, from the ports through buffers and gates
proc lacquer_cs_nets {} {
    set block [ord::get_db_block]
    set nets {}
    set todo [list [[$block findBTerm clk] getNet] [[$block findBTerm pclk] getNet]]
    set seen [dict create]
    while {[llength $todo] > 0} {
        set todo [lassign $todo net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set mname [[$inst getMaster] getName]
            if {[string match BUF* $mname] || [string match INV* $mname]} {
                lappend todo [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $mname] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend todo [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $nets
}

proc lacquer_cs_next_master {name} {
    global cs_ladders
    foreach ladder $cs_ladders {
        set i [lsearch -exact $ladder $name]
        if {$i >= 0 && $i + 1 < [llength $ladder]} {
            return [lindex $ladder [expr {$i + 1}]]
        }
    }
    return ""
}

set cs_resized 0
for {set cs_round 1} {$cs_round <= 3} {incr cs_round} {
    set over {}
    set worst 0.0
    foreach net [lacquer_cs_nets] {
        set slew [lacquer_cs_net_slew $net]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $cs_target_ps} {
            lappend over [list $net $slew]
        }
    }
    puts [format "clock slew: round %d, %d clock nets over %.1f ps at TT, worst %.1f ps" \
        $cs_round [llength $over] $cs_target_ps $worst]
    if {[llength $over] == 0} break
    set round_resized 0
    foreach item $over {
        lassign $item net slew
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver isDoNotTouch] || [$net isDoNotTouch]} {
            puts [format "clock slew: %s (%.1f ps) has a held or no driver, left" [$net getName] $slew]
            continue
        }
        set next [lacquer_cs_next_master [[$driver getMaster] getName]]
        if {$next eq ""} {
            puts [format "clock slew: %s (%.1f ps), driver %s (%s) is the largest, left" \
                [$net getName] $slew [$driver getName] [[$driver getMaster] getName]]
            continue
        }
        $driver swapMaster [[ord::get_db] findMaster $next]
        incr round_resized
    }
    incr cs_resized $round_resized
    if {$round_resized == 0} break
}
puts "clock slew: $cs_resized clock cells sized up"

# Nets whose driver is already the largest are split: a copy of the driver,
# on the same inputs, takes the loads east of the loads' median, so that both
# halves keep the same depth and the branch's arrival stays balanced. With
# move set, the driver also moves to the middle of the loads it keeps.
proc lacquer_cs_clone {net {move 0}} {
    set block [ord::get_db_block]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lassign [$iterm getAvgXY] ok x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {$driver eq "" || [llength $loads] < 2} {
        return 0
    }
    set inst [$driver getInst]
    set loads [lsort -integer -index 0 $loads]
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]
    set n 1
    while {[$block findInst "clock_split_$n"] ne "NULL"} {
        incr n
    }
    set clone [odb::dbInst_create $block [$inst getMaster] "clock_split_$n"]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set in [$iterm getNet]
        if {$in ne "NULL"} {
            [$clone findITerm [[$iterm getMTerm] getName]] connect $in
        }
    }
    set out [odb::dbNet_create $block "clock_split_net_$n"]
    $out setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $out setNonDefaultRule [$net getNonDefaultRule]
    }
    [$clone findITerm [[$driver getMTerm] getName]] connect $out
    set sx 0
    set sy 0
    foreach item $moved {
        lassign $item x y iterm
        $iterm disconnect
        $iterm connect $out
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set cx [expr {round($sx / double([llength $moved]) / $site) * $site}]
    set cy [expr {$sy / [llength $moved]}]
    $clone setLocation $cx $cy
    $clone setPlacementStatus PLACED
    if {$move} {
        set kept [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
        set sx 0
        set sy 0
        foreach item $kept {
            lassign $item x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        $inst setLocation [expr {round($sx / double([llength $kept]) / $site) * $site}] \
            [expr {$sy / [llength $kept]}]
        $inst setPlacementStatus PLACED
    }
    return [llength $moved]
}

# LACQUER_CLOCK_SPLIT = 0 leaves the nets unsplit (sizing alone). With
# buffers, only nets that a buffer drives are split, whatever its size, and
# the buffer moves to the loads it keeps: a copied clock gate puts its enable
# on a second long wire, which broke the enables' setup in the fourth pass.

# Register clock pins, by instance and terminal name, for the buffers mode,
# which splits only nets whose registers are over the target
set cs_register_pins [dict create]
if {$cs_split_mode eq "buffers"} {
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        dict set cs_register_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
    }
}

# Worst slew at TT over a net's register clock pins, ps
proc lacquer_cs_register_slew {net} {
    global cs_scene cs_register_pins
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {![dict exists $cs_register_pins $name]} continue
        set pin [lacquer_cs_pin $iterm]
        if {$pin eq "NULL" || $pin eq ""} continue
        foreach vertex [$pin vertices] {
            foreach rf {rise fall} {
                set value [$vertex slew_scenes_string $rf [list $cs_scene] max 0 3]
                if {![string is double -strict $value]} {
                    error "clock slew: unreadable slew '$value' at $name"
                }
                set worst [expr {max($worst, $value)}]
            }
        }
    }
    return $worst
}

set cs_split 0
set cs_split_rounds [expr {$cs_split_mode eq "0" ? 0 : 2}]
for {set cs_round 1} {$cs_round <= $cs_split_rounds} {incr cs_round} {
    set round_split 0
    foreach net [lacquer_cs_nets] {
        set slew [lacquer_cs_net_slew $net]
        if {$slew <= $cs_target_ps} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver isDoNotTouch] || [$net isDoNotTouch]} continue
        if {$cs_split_mode eq "buffers"} {
            if {![string match BUF* [[$driver getMaster] getName]]} continue
            set slew [lacquer_cs_register_slew $net]
            if {$slew <= $cs_target_ps} continue
            set n [lacquer_cs_clone $net 1]
        } else {
            if {[lacquer_cs_next_master [[$driver getMaster] getName]] ne ""} continue
            set n [lacquer_cs_clone $net]
        }
        if {$n > 0} {
            puts [format "clock slew: %s (%.1f ps) split, %d loads on a copy of %s" \
                [$net getName] $slew $n [$driver getName]]
            incr round_split
        }
    }
    incr cs_split $round_split
    if {$round_split == 0} break
}
set cs_worst 0.0
set cs_over 0
foreach net [lacquer_cs_nets] {
    set slew [lacquer_cs_net_slew $net]
    set cs_worst [expr {max($cs_worst, $slew)}]
    if {$slew > $cs_target_ps} {
        incr cs_over
    }
}
puts [format "clock slew: %d nets split; %d clock nets over %.1f ps at TT after, worst %.1f ps" \
    $cs_split $cs_over $cs_target_ps $cs_worst]
