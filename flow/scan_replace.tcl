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
