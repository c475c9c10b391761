# Scan chain stitching by clock branch and placement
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

# Serpentine order in bands across the flops' bounding box
# A band of height sqrt(3 W H / n) balances the sweeps across the box
# against the steps within a band. For all the flops of a slice that is
# about eight rows, the old fixed band, and a sparse branch spread over a
# slice gets wider bands and far fewer sweeps.
proc serpentine {flops} {
    set xs {}
    set ys {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set height [expr {[tcl::mathfunc::max {*}$ys] - $bottom}]
    set band_height [expr {max(1, int(sqrt(3.0 * $width * $height / [llength $flops])))}]

    set keyed {}
    foreach flop $flops x $xs y $ys {
        set band [expr {($y - $bottom) / $band_height}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $flop]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc distance {flop point} {
    lassign [$flop getLocation] x y
    lassign $point px py
    return [expr {abs($x - $px) + abs($y - $py)}]
}

proc pin_center {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order by clock branch
# The tree lands gated branches up to 230 ps apart at SS, and a shift path
# between two of them can miss hold by more than the hold repair mends. The
# flops of each clock gate output stay together, in serpentine order,
# and the chain goes on to the branch whose nearer end lies closest, from scan_in.
proc branch_order {flops start} {
    set branches {}
    foreach flop $flops {
        dict lappend branches [[$flop findITerm CLK] getNet] $flop
    }
    set pending {}
    foreach members [dict values $branches] {
        lappend pending [serpentine $members]
    }
    set ordered {}
    set point $start
    while {[llength $pending]} {
        set best ""
        for {set i 0} {$i < [llength $pending]} {incr i} {
            set group [lindex $pending $i]
            foreach candidate [list $group [lreverse $group]] {
                set gap [distance [lindex $candidate 0] $point]
                if {$best eq "" || $gap < $best_gap} {
                    set best $candidate
                    set best_gap $gap
                    set best_index $i
                }
            }
        }
        lappend ordered {*}$best
        set pending [lreplace $pending $best_index $best_index]
        set point [[lindex $best end] getLocation]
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
    lappend chains [branch_order $slice [pin_center "scan_in\[$chain\]"]]
}
lappend chains [branch_order [dict get $domains pclk] [pin_center "scan_in\[16\]"]]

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
set total_changes 0
set total_wire 0
for {set chain 0} {$chain < 17} {incr chain} {
    set flops [lindex $chains $chain]
    set net [cell_side_net "scan_in\[$chain\]"]
    set point [pin_center "scan_in\[$chain\]"]
    set clock ""
    set changes 0
    set wire 0
    foreach flop $flops {
        set flop_clock [[$flop findITerm CLK] getNet]
        if {$clock ne "" && $flop_clock ne $clock} {
            incr changes
        }
        set clock $flop_clock
        set wire [expr {$wire + [distance $flop $point]}]
        set point [$flop getLocation]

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

    lassign [pin_center "scan_out\[$chain\]"] x y
    lassign $point px py
    set wire [expr {($wire + abs($x - $px) + abs($y - $py)) / double($dbu)}]
    incr total_changes $changes
    set total_wire [expr {$total_wire + $wire}]
    puts $report [format "chain %2d  %5d flops  %4d branch changes  %6.0f um  %s ... %s" $chain \
        [llength $flops] $changes $wire [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
puts "Scan: stitched [llength [concat {*}$chains]] flops into 17 chains"
puts [format "Scan: %d clock branch changes, %.0f um of chain wire (Manhattan)" $total_changes $total_wire]

# Scan port buffers
# The flow buffers ports before global placement, when scan_in has no load
# and scan_out is tied low, so the chains' ports are buffered here: every
# port gets a buffer of its own between the pin and the logic, placed at the
# pin and legalized with the rest.
set ::lacquer_port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc lacquer_port_buffer {port} {
    set port_buffer_master $::lacquer_port_buffer_master
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set core [$block getCoreArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
    set id [regsub -all {[^0-9]} $port {}]
    set kind [regsub {\[.*} $port {}]
    set buffer [odb::dbInst_create $block $port_buffer_master "${kind}_port_buf_$id"]
    set inner [odb::dbNet_create $block "${kind}_port_$id"]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
set n_port_buffers 0
for {set chain 0} {$chain < 17} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set net [[$block findBTerm $port] getNet]
        set buffered 0
        foreach iterm [$net getITerms] {
            if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                set buffered 1
            }
        }
        if {!$buffered} {
            lacquer_port_buffer $port
            incr n_port_buffers
        }
    }
}
puts "Scan: $n_port_buffers scan port buffers added"

# Supplies of the cells added since the power grid
# Port buffers, the placer's repair buffers and the chains' AND gates were
# created after the grid's global_connect.
global_connect
