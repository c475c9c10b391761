# Scan flop replacement
# Each flop outside the synchronizers becomes the SDFH of its drive. The
# instance keeps its name and nets. SE joins scan_en, and SI stays open
# until the chains are stitched after placement.

source $::env(PROJECT_DIR)/flow/scan.tcl

set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set replaced 0
foreach flop [scan_replacement_flops $block] {
    set name [$flop getName]
    set twin [scan_twin [$flop getMaster]]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    odb::dbInst_destroy $flop

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr replaced
}
puts "Scan: replaced $replaced flops"

# Scan enable tree
# scan_en reaches every scan flop and clock gate. Left as one net, it
# stalls the placer's timing repair, which rebuilds the net's Steiner tree
# at each step. It is split into buffers of 32 loads
# each, grouped by module so that the placer can put each buffer beside its
# loads, and keep them out of the placer's buffer removal.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set fanout 32
set level 0
set tree_nets {}
while {[llength [$scan_en getITerms]] > $fanout} {
    incr level
    set loads {}
    foreach iterm [$scan_en getITerms] {
        lappend loads [list [[$iterm getInst] getName] $iterm]
    }
    set loads [lsort -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
        set group [expr {$first / $fanout}]
        set buffer [odb::dbInst_create $block $buffer_master "scan_en_tree_${level}_$group"]
        set net [odb::dbNet_create $block "scan_en_branch_${level}_$group"]
        foreach entry [lrange $loads $first [expr {$first + $fanout - 1}]] {
            set iterm [lindex $entry 1]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $scan_en
        [$buffer findITerm Y] connect $net
        lappend tree_nets $net
    }
}
foreach net $tree_nets {
    $net setDoNotTouch 1
}
puts "Scan: scan_en tree of $level levels"
