# Repeaters on long signal nets (sourced by flow/eco.tcl)
#
# After the threshold-swap round the pins over the specification's 320 ps
# slew sit at the far end of nets of 100 um or more whose drivers are
# already SLVT, so the slew is the wire's. Each such net gets one buffer
# halfway between its driver and the centre of its loads, and the buffer
# drives every load.

set sr_cell BUFx4_ASAP7_75t_L
set sr_limit_ps 320.0
set sr_block [ord::get_db_block]
set sr_dbu [$sr_block getDbUnitsPerMicron]

# Pins over the limit in one corner, from the timer's own check
proc lacquer_sr_pins {corner} {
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
            lappend pins $name
        }
    }
    if {[llength $pins] != $marked} {
        error "slew repeat: read [llength $pins] of $marked slew violations in the timer's report"
    }
    return $pins
}

# Nets with a pin over the limit in any corner
set sr_nets [dict create]
foreach corner {slow typ fast} {
    foreach name [lacquer_sr_pins $corner] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            set pin [sta::find_pin [string map {[ \\[ ] \\]} $name]]
        }
        if {$pin eq "NULL" || $pin eq ""} {
            error "slew repeat: the timer finds no pin $name"
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} {
            error "slew repeat: $name is on no net"
        }
        if {[$net getSigType] eq "CLOCK"} continue
        dict set sr_nets [$net getName] $net
    }
}

set sr_added 0
dict for {name net} $sr_nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] == 0} {
        error "slew repeat: net $name has no driver or no load"
    }

    # Halfway point
    lassign [$driver getAvgXY] ok dx dy
    set sx 0
    set sy 0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] ok x y
        incr sx $x
        incr sy $y
    }
    set cx [expr {$sx / [llength $loads]}]
    set cy [expr {$sy / [llength $loads]}]
    set x [expr {($dx + $cx) / 2}]
    set y [expr {($dy + $cy) / 2}]

    set n [expr {$sr_added + 1}]
    while {[$sr_block findInst "slew_repeat_$n"] ne "NULL"} {
        incr n
    }
    set buffer [odb::dbInst_create $sr_block [[ord::get_db] findMaster $sr_cell] "slew_repeat_$n"]
    set out [odb::dbNet_create $sr_block "slew_repeat_net_$n"]
    $out setSigType [$net getSigType]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr sr_added
    puts [format "slew repeat: %s, %d loads, buffer at (%.1f, %.1f) um" $name [llength $loads] \
        [expr {double($x) / $sr_dbu}] [expr {double($y) / $sr_dbu}]]
}
puts "slew repeat: $sr_added buffers"
