# Registers clocked straight from a clock gate's output (sourced by
# flow/eco.tcl)
#
# The plan hangs every register clock pin on a tree buffer. For each clock
# gate whose output drives register clock pins, those registers are put
# behind one buffer (LACQUER_GATE_BUFFER_CELL, an SLVT BUFx4, the fastest of
# its size) at their centroid. The buffer stays only if every register it
# clocks then lies within LACQUER_GATE_BUFFER_PS (25 ps: the plan's 30 ps
# for port registers less a margin for the new net's wire, which the timer
# does not see until the next extraction) of the clk mean at SS, TT and FF;
# registers that already stand later than that stay on their gate. A gate
# output left driving only tree cells is a branch and gets CLK_2S.

source $::env(PROJECT_DIR)/flow/clock_common.tcl

set gb_limit [expr {[info exists ::env(LACQUER_GATE_BUFFER_PS)] ? $::env(LACQUER_GATE_BUFFER_PS) : 25.0}]
set gb_cell [expr {[info exists ::env(LACQUER_GATE_BUFFER_CELL)] ? $::env(LACQUER_GATE_BUFFER_CELL) : "BUFx4_ASAP7_75t_SL"}]

sta::find_timing
set gb_means [lacquer_cc_means]
set gb_gates {}
foreach inst [$cc_block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm GCLK] getNet]
    if {$out eq "NULL"} continue
    set loads {}
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [$master getName]]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads]} {
        lappend gb_gates [list $inst $out $loads]
    }
}
puts "gate buffer: [llength $gb_gates] clock gates drive register clock pins"

set gb_kept 0
set gb_registers 0
foreach entry $gb_gates {
    lassign $entry gate net loads
    set before_worst 0.0
    set sx 0
    set sy 0
    foreach iterm $loads {
        set offsets [lacquer_cc_offsets [lacquer_cc_pin [$iterm getInst] CLK] $gb_means]
        set before_worst [expr {max($before_worst, [lacquer_cc_worst $offsets])}]
        lassign [$iterm getAvgXY] ok x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set x [expr {int($sx / [llength $loads])}]
    set y [expr {int($sy / [llength $loads])}]
    set buffer [lacquer_cc_buffer gate_buffer $gb_cell $net $loads $x $y]
    sta::find_timing
    set after_worst 0.0
    set worst_text ""
    foreach iterm $loads {
        set offsets [lacquer_cc_offsets [lacquer_cc_pin [$iterm getInst] CLK] $gb_means]
        if {[lacquer_cc_worst $offsets] >= $after_worst} {
            set after_worst [lacquer_cc_worst $offsets]
            set worst_text "[[$iterm getInst] getName] [lacquer_cc_text $offsets]"
        }
    }
    if {$after_worst > $gb_limit} {
        lacquer_cc_unbuffer $buffer
        sta::find_timing
        puts [format "gate buffer: %s, %d registers, stays (worst %.1f ps, %.1f with a buffer: %s)" \
            [$gate getName] [llength $loads] $before_worst $after_worst $worst_text]
        continue
    }
    incr gb_kept
    incr gb_registers [llength $loads]
    puts [format "gate buffer: %s, %d registers behind %s (worst %.1f ps before, %.1f after: %s)" \
        [$gate getName] [llength $loads] [$buffer getName] $before_worst $after_worst $worst_text]
    lacquer_cc_branch_rule $net "gate buffer"
}
puts "gate buffer: $gb_kept buffers, $gb_registers registers off the gates' outputs"
