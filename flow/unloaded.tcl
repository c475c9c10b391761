# Buffers left without a load (sourced by flow/eco.tcl after the port step)
#
# When flow/port_late.tcl moves a register that an earlier round had put
# behind a chain of buffers onto a net inside that chain, the buffers below
# that net drive nothing. Such a buffer, an output net with no load pin and
# no port, is taken out with its net, and the search repeats until none is
# left. The tree builder's dummy loads (clkload*) have no output net and are
# not touched.

source $::env(PROJECT_DIR)/flow/clock_common.tcl

set ul_removed {}
for {set round 0} {$round < 32} {incr round} {
    set found {}
    foreach inst [$cc_block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} continue
        if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] == 0} break
    foreach inst $found {
        lappend ul_removed [$inst getName]
        lacquer_cc_remove $inst
    }
}
sta::find_timing
puts "unloaded: [llength $ul_removed] buffers without a load taken out[expr {[llength $ul_removed] ? ": [join $ul_removed {, }]" : ""}]"
