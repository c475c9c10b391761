# Detailed route of an ECO's nets on a routed database (sourced by
# flow/eco.tcl, flow/eco_reroute.tcl and flow/clock_ndr.tcl)

set route_args {}
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# Signal nets in the router's report, and the count of its violations
proc lacquer_drc_nets {block report} {
    if {![file readable $report]} {
        error "eco reroute: no router report $report"
    }
    set text [read [open $report]]
    set count [regexp -all {violation type:} $text]
    set nets [dict create]
    foreach {line name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco reroute: the report names net $name, which the database does not hold"
        }
        if {[$net isSpecial]} continue
        dict set nets $name $net
    }
    return [list $count [dict values $nets]]
}

# Detailed route of the changed nets
# On a routed database the router can stop at a pin that other wires now
# block (DRT-1231, "Pin X/P does not have access point"), on a net the edits
# did not touch. The error's message is only its code, so the router's
# output is read back: the nets of each such cell lose their wires too, and
# the route starts again.
proc lacquer_eco_route {block route_args} {
    for {set attempt 1} {$attempt <= 6} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
                -droute_end_iter $::env(LACQUER_ECO_ROUTE_ITERATIONS) -verbose 1 {*}$route_args} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set names {}
        foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
            lappend names [string range $pin 0 [expr {[string last / $pin] - 1}]]
        }
        foreach {line inst_name} [regexp -all -inline {No access point for (\S+)/\S+} $output] {
            lappend names $inst_name
        }
        set names [lsort -unique $names]
        if {$attempt == 6 || [llength $names] == 0} {
            error $message
        }
        foreach inst_name $names {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "eco: $message, and no cell $inst_name"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
        puts "eco: attempt $attempt: no access point on [llength $names] cells ([join $names {, }]), their nets routed again"
    }
}
