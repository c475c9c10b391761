# Clock leaf split (sourced by flow/eco.tcl, with a corner named typ loaded)
#
# The register clock pins over the specification's 60 ps at TT hang on leaf
# nets whose buffers sit up to 90 um away, behind the beam scorer's
# configuration gate, and their drivers are already the largest and SLVT.
# The registers of each such net that are over the target get a buffer of
# their own at their centre, fed from the leaf net. Their clock edge then
# comes one buffer later, which the sign-off run after the route judges.

set cl_target_ps [expr {[info exists ::env(LACQUER_CLOCK_SLEW_PS)] ? $::env(LACQUER_CLOCK_SLEW_PS) : 54.0}]
set cl_cell BUFx8_ASAP7_75t_L
set cl_block [ord::get_db_block]
set cl_dbu [$cl_block getDbUnitsPerMicron]
set cl_scene [sta::find_scene typ]
if {$cl_scene eq "NULL" || $cl_scene eq ""} {
    error "clock leaf split: no corner named typ is loaded"
}

proc lacquer_cl_slew {pin} {
    global cl_scene
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach rf {rise fall} {
            set value [$vertex slew_scenes_string $rf [list $cl_scene] max 0 3]
            if {![string is double -strict $value]} {
                error "clock leaf split: unreadable slew '$value' at [get_full_name $pin]"
            }
            set worst [expr {max($worst, $value)}]
        }
    }
    return $worst
}

# Register clock pins over the target, by net
sta::find_timing
set cl_nets [dict create]
set cl_over 0
foreach pin [all_registers -clock_pins] {
    if {[lacquer_cl_slew $pin] <= $cl_target_ps} continue
    incr cl_over
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "clock leaf split: [get_full_name $pin] is on no net"
    }
    dict lappend cl_nets [$net getName] $iterm
}
puts "clock leaf split: $cl_over register clock pins over $cl_target_ps ps at TT on [dict size $cl_nets] nets"

set cl_added 0
dict for {name iterms} $cl_nets {
    set net [[lindex $iterms 0] getNet]
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        incr sx $x
        incr sy $y
    }
    set x [expr {$sx / [llength $iterms]}]
    set y [expr {$sy / [llength $iterms]}]

    set n [expr {$cl_added + 1}]
    while {[$cl_block findInst "clock_leaf_split_$n"] ne "NULL"} {
        incr n
    }
    set buffer [odb::dbInst_create $cl_block [[ord::get_db] findMaster $cl_cell] "clock_leaf_split_$n"]
    set out [odb::dbNet_create $cl_block "clock_leaf_split_net_$n"]
    $out setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr cl_added
    puts [format "clock leaf split: %s, %d of %d loads to a buffer at (%.1f, %.1f) um" $name [llength $iterms] \
        [expr {[llength [$net getITerms]] + [llength $iterms] - 2}] [expr {double($x) / $cl_dbu}] [expr {double($y) / $cl_dbu}]]
}
puts "clock leaf split: $cl_added buffers"
