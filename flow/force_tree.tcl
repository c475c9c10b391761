# Own branch of the synchronized reset for the clock gates' force-open inputs
# (sourced by flow/post_cts.tcl before timing repair)
#
# Each clock gate opens while its domain is in reset: ENA = enable | ~srst_n.
# The synchronized reset reaches about 24,000 loads through the buffer tree
# that placement built for fanout, 600 to 800 ps deep at SS, and the gates
# take their clock early (270 to 600 ps against a register mean of about
# 750 ps), so the gates' enables were the worst setup paths after the tree.
# Here the cell that feeds each gate's force-open term (the module's inverter
# of srst_n, or the OR itself) is taken off the fanout tree and driven from a
# buffer of its own at the tree's root, and repair_design then buffers that
# branch for its fanout of a few hundred only. Buffers only: the logic is
# unchanged.

set ft_block [ord::get_db_block]

proc lacquer_ft_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc lacquer_ft_is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# Root of the fanout tree above a net: the first driver that is no buffer
proc lacquer_ft_root {net} {
    set hops 0
    while {1} {
        set driver [lacquer_ft_driver $net]
        if {$driver eq "" || ![lacquer_ft_is_buffer [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL" || [incr hops] > 64} {
            return ""
        }
    }
}

# The reset roots: the nets that the synchronizers' outputs drive through
# their test bypass (srst_n of u_rst_clk and u_rst_pclk_in_clk)
set ft_roots [dict create]
foreach inst [$ft_block getInsts] {
    if {![regexp {^(u_rst_(clk|pclk_in_clk))/q2} [$inst getName]] ||
        ![string match DFF* [[$inst getMaster] getName]]} {
        continue
    }
    dict set ft_roots [$inst getName] 1
}
if {[dict size $ft_roots] != 2} {
    error "force tree: [dict size $ft_roots] last synchronizer stages found, 2 expected"
}

# Loads: for each clock gate, the inputs of its ENA driver; where one comes
# from an inverter, that inverter's input. Kept only where the pin sits on a
# net whose fanout tree rises to a net driven from a synchronizer's bypass.
set root_nets [dict create]
set n_gates 0
foreach inst [$ft_block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr n_gates
    set ena_net [[$inst findITerm ENA] getNet]
    if {$ena_net eq "NULL"} continue
    set or_pin [lacquer_ft_driver $ena_net]
    if {$or_pin eq ""} continue
    foreach input [[$or_pin getInst] getITerms] {
        if {![$input isInputSignal]} continue
        set in_net [$input getNet]
        if {$in_net eq "NULL"} continue
        set candidates [list $input]
        set driver [lacquer_ft_driver $in_net]
        if {$driver ne "" && [string match INV* [[[$driver getInst] getMaster] getName]]} {
            set candidates [list [[$driver getInst] findITerm A]]
        }
        foreach pin $candidates {
            set pin_net [$pin getNet]
            if {$pin_net eq "NULL"} continue
            set root [lacquer_ft_root $pin_net]
            if {$root eq ""} continue
            # The root must be driven through the synchronizer's bypass cells
            set root_driver [lacquer_ft_driver $root]
            if {$root_driver eq ""} continue
            set cone_ok 0
            set frontier [list [$root_driver getInst]]
            for {set depth 0} {$depth < 3 && !$cone_ok} {incr depth} {
                set next {}
                foreach cell $frontier {
                    foreach term [$cell getITerms] {
                        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
                        set d [lacquer_ft_driver [$term getNet]]
                        if {$d eq ""} continue
                        if {[dict exists $ft_roots [[$d getInst] getName]]} {
                            set cone_ok 1
                        }
                        lappend next [$d getInst]
                    }
                }
                set frontier $next
            }
            if {!$cone_ok} continue
            dict lappend root_nets [$root getName] $pin
        }
    }
}

set n_moved 0
dict for {root_name pins} $root_nets {
    # One pin may serve several gates (a module's inverter)
    set unique [dict create]
    foreach pin $pins {
        dict set unique "[[$pin getInst] getName]/[[$pin getMTerm] getName]" $pin
    }
    set names [dict keys $unique]
    set root [$ft_block findNet $root_name]
    lassign [[lacquer_ft_driver $root] getAvgXY] ok x y
    set dbu [$ft_block getDbUnitsPerMicron]
    set sta_pins {}
    foreach name $names {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "force tree: pin $name not found by the timer"
        }
        lappend sta_pins $pin
    }
    set sta_net [sta::find_net $root_name]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
        error "force tree: net $root_name not found by the timer"
    }
    set buffer_name "force_tree_[regsub -all {[^A-Za-z0-9]} $root_name _]"
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $sta_net \
        -load_pins $sta_pins -load_pins_on_diff_nets \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $buffer_name -net_name "${buffer_name}_net"
    puts [format "force tree: %d force-open pins from %s on their own buffer %s" [llength $names] $root_name $buffer_name]
    incr n_moved [llength $names]
}
if {$n_moved == 0} {
    error "force tree: no force-open pin found on the synchronized resets ($n_gates clock gates)"
}
puts "force tree: $n_moved pins moved for $n_gates clock gates"
