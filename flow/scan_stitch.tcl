# Scan chain stitching by placement
# Chains 0 to 15 share the clk flops and chain 16 takes the pclk flops. SDFH
# has only QN, so every stage inverts the shifted data.

source $::env(PROJECT_DIR)/flow/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The net that a signal comes from, behind buffers and clock gates
proc source_net {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "scan: net [$net getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return $net
}

proc port_name {net} {
    set bterms [$net getBTerms]
    if {[llength $bterms] == 1} {
        return [[lindex $bterms 0] getName]
    }
    return ""
}

# Scan enable tree, released for repair
foreach net [$block getNets] {
    if {[string match scan_en_branch_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}

# Flops by clock
set domains {clk {} pclk {}}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set clock [port_name [source_net [[$inst findITerm CLK] getNet]]]
    if {![dict exists $domains $clock]} {
        error "scan: [$inst getName] is clocked from '$clock'"
    }
    dict lappend domains $clock $inst
}

# Serpentine order in bands of eight rows, so that neighbours in a chain
# are neighbours on the die
proc serpentine {flops} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set band [expr {$y / 2160}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $flop]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Chains
# The clk flops are cut into 16 slices of equal count from west to east.
set chains {}
set clk_flops {}
foreach flop [dict get $domains clk] {
    lappend clk_flops [list [lindex [$flop getLocation] 0] $flop]
}
set clk_flops [lsort -integer -index 0 $clk_flops]
set total [llength $clk_flops]
for {set chain 0} {$chain < 16} {incr chain} {
    set first [expr {$chain * $total / 16}]
    set last [expr {($chain + 1) * $total / 16 - 1}]
    set slice {}
    foreach entry [lrange $clk_flops $first $last] {
        lappend slice [lindex $entry 1]
    }
    lappend chains [serpentine $slice]
}
lappend chains [serpentine [dict get $domains pclk]]

# Port nets
# The placer may have buffered a port. Chains start and end on the cell side
# of that buffer.
proc cell_side_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# A net that nothing reads any more goes, with the tie cells and buffers
# that drove it
proc remove_unused {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        if {[regexp {^BUF} $master]} {
            set upstream [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            remove_unused $upstream
        } elseif {[regexp {^TIE} $master]} {
            odb::dbInst_destroy $inst
        }
    }
}

# The RTL ties each scan_out low. The port gets a net of its own for the
# chain's AND gate.
proc free_output {port net_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    set net [odb::dbNet_create $block $net_name]
    $bterm connect $net
    remove_unused $old
    return $net
}

# Stitching
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set test_mode [cell_side_net test_mode]
set core [$block getCoreArea]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 17} {incr chain} {
    set flops [lindex $chains $chain]
    set net [cell_side_net "scan_in\[$chain\]"]
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${chain}_[$flop getId]"]
            [$flop findITerm QN] connect $net
        }
    }

    set output [free_output "scan_out\[$chain\]" "scan_out_gated_$chain"]
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $output
    set pin [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    $gate setLocation [expr {max([$pin xMin], [$core xMin])}] [expr {max([$pin yMin], [$core yMin])}]
    $gate setPlacementStatus PLACED

    puts $report [format "chain %2d  %5d flops  %s ... %s" $chain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
puts "Scan: stitched [llength [concat {*}$chains]] flops into 17 chains"

# Supplies of the cells added since the power grid
# Port buffers, the placer's repair buffers and the chains' AND gates were
# created after the grid's global_connect.
global_connect
