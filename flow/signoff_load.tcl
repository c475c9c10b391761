# Routed database on sign-off's extraction, for the ECO rounds
#
# Port budgets count from the register nearest the clock mean, which the
# constraints pick (at_mean_arrival) when they are read. The routed
# database's own SDC holds the pick made at the clock tree, on the flow's
# estimates, and reading the constraints over it before the extraction
# picks again on no wires at all. On the fifth pass's ECO stage the round
# timed est_data[124] from link_re[8] of the beam scorer (755.3 ps at SS)
# where sign-off's extraction picks entry_active[0] of lane 1, and its
# hold buffers on the estimate port fell short by up to 28.5 ps on
# sign-off's timing (runs/signoff.rst, section Fifth pass).
#
# So the database is loaded without constraints, the extraction is read,
# then the constraints, and then the extraction once more, since a load
# that the constraints set after an extraction is timed wrongly until it is
# read again (the sign-off tool's timing help).
#
# lacquer_signoff_load LABEL CORNERS: CORNERS pairs the flow's corner names
# with the SPEF names in ECO_SPEF_DIR, as {slow SS fast FF typ TT}.

proc lacquer_signoff_load {label corners} {
    if {![info exists ::env(ECO_SPEF_DIR)] || $::env(ECO_SPEF_DIR) eq ""} {
        error "$label: ECO_SPEF_DIR is not set (the sign-off parasitics of 5_route.odb)"
    }
    foreach {corner name} $corners {
        if {![file exists [file join $::env(ECO_SPEF_DIR) $name.spef]]} {
            error "$label: no [file join $::env(ECO_SPEF_DIR) $name.spef]"
        }
    }
    # An empty SDC of the stage's own, written here, so that load_design
    # reads no constraints
    set bare 5_route_unconstrained.sdc
    set f [open [file join $::env(RESULTS_DIR) $bare] w]
    puts $f "# empty: written by flow/signoff_load.tcl so that the database loads without constraints"
    close $f
    load_design 5_route.odb $bare
    source $::env(LAYER_PARASITICS_FILE)
    set_dont_use $::env(DONT_USE_CELLS)
    foreach {corner name} $corners {
        read_spef -corner $corner [file join $::env(ECO_SPEF_DIR) $name.spef]
    }
    set ::clock_tree_built 1
    read_sdc $::env(LACQUER_SDC)
    set_propagated_clock [all_clocks]
    foreach {corner name} $corners {
        read_spef -corner $corner [file join $::env(ECO_SPEF_DIR) $name.spef]
    }
    foreach clock {clk pclk} {
        foreach key [array names ::clock_arrival::chosen $clock,*] {
            puts "$label: port budgets of $clock count from [lindex [split $key ,] 1]"
        }
    }
}
