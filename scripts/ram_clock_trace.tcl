# The clock path of every RAM clock pin, stage by stage, on a routed
# database and sign-off's extraction of it (a measurement, not a check)
# Run as: make ram-clock-trace TRACE_VARIANT=... TRACE_SPEF_DIR=...
#
# For each RAM on clk it walks from the RAM's clock pin up through buffers,
# inverters and clock gates to the port, and prints for each cell its
# master, place, the clk arrival at its input and output at SS and FF (ps,
# midway between early and late), the cell's delay, the wire delay of its
# output net to the next cell's input, and that net's routed state, wire
# capacitance at SS and pin count. The RAM's offset from the clk mean heads
# each path.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/signoff_load.tcl
lacquer_signoff_load "ram clock trace" {slow SS fast FF typ TT}
source $::env(PROJECT_DIR)/flow/clock_common.tcl
sta::find_timing

set dbu [$cc_block getDbUnitsPerMicron]
set means [lacquer_cc_means]
puts [format "ram clock trace: clk mean slow %.1f, typ %.1f, fast %.1f ps" \
    [dict get $means slow] [dict get $means typ] [dict get $means fast]]

proc rt_arrivals {inst term} {
    set pin [sta::find_pin "[$inst getName]/$term"]
    if {$pin eq "NULL" || $pin eq ""} {
        return {"" ""}
    }
    return [list [lacquer_cc_arrival $pin slow] [lacquer_cc_arrival $pin fast]]
}

proc rt_fmt {value} {
    if {$value eq ""} {
        return "     -"
    }
    return [format "%6.1f" $value]
}

# The output net's routed state and its wire capacitance at SS on the
# extraction read (the timer's report_net, in its units, fF)
proc rt_wire {net} {
    set routed [expr {[$net getWire] eq "NULL" ? "no wire" : "routed"}]
    sta::redirect_string_begin
    report_net -corner slow -digits 2 [$net getName]
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: (\S+)} $text -> cap]} {
        error "ram clock trace: no wire capacitance for [$net getName] in: $text"
    }
    return "$routed, wire $cap fF at SS"
}

set rams 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$cc_block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [lacquer_cc_pin $inst clk]
    if {[lacquer_cc_arrival $pin slow] eq ""} continue
    incr rams
    puts [format "ram clock trace: %s/clk %s" [$inst getName] [lacquer_cc_text [lacquer_cc_offsets $pin $means]]]
    puts [format "  %-44s %-22s %-18s %13s %13s %11s %11s  %s" cell master "place (um)" "in SS/FF" "out SS/FF" \
        "cell SS/FF" "wire SS/FF" "output net"]
    set load_inst $inst
    set load_term clk
    set net [$iterm getNet]
    for {set hops 0} {$hops < 40} {incr hops} {
        set driver [lacquer_cc_driver $net]
        if {$driver eq ""} {
            puts "  (net [$net getName] has no driver cell: [llength [$net getBTerms]] ports)"
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        set input ""
        foreach candidate {A CLK} {
            if {[$cell findITerm $candidate] ne "NULL"} {
                set input $candidate
                break
            }
        }
        if {$input eq ""} {
            puts "  [$cell getName] $master: no clock input"
            break
        }
        lassign [rt_arrivals $cell $input] in_s in_f
        lassign [rt_arrivals $cell [[$driver getMTerm] getName]] out_s out_f
        lassign [rt_arrivals $load_inst $load_term] next_s next_f
        set cell_s [expr {$in_s ne "" && $out_s ne "" ? $out_s - $in_s : ""}]
        set cell_f [expr {$in_f ne "" && $out_f ne "" ? $out_f - $in_f : ""}]
        set wire_s [expr {$out_s ne "" && $next_s ne "" ? $next_s - $out_s : ""}]
        set wire_f [expr {$out_f ne "" && $next_f ne "" ? $next_f - $out_f : ""}]
        lassign [$cell getLocation] x y
        puts [format "  %-44s %-22s %-18s %s/%s %s/%s %s/%s %s/%s  %s, %s, %d pins" [$cell getName] $master \
            [format "(%.2f, %.2f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            [rt_fmt $in_s] [rt_fmt $in_f] [rt_fmt $out_s] [rt_fmt $out_f] [rt_fmt $cell_s] [rt_fmt $cell_f] \
            [rt_fmt $wire_s] [rt_fmt $wire_f] [$net getName] [rt_wire $net] [llength [$net getITerms]]]
        set load_inst $cell
        set load_term $input
        set net [[$cell findITerm $input] getNet]
        if {$net eq "NULL"} break
    }
}
if {$rams == 0} {
    error "ram clock trace: no RAM clock pin on clk"
}
puts "ram clock trace: $rams RAM clock paths"
