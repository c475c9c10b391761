# Placement density by floorplan region and the spread of each unit, from a placed database
set database [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/flow/results/asap7/lacquer_pmi/base/3_place.odb"}]
read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set right [ord::dbu_to_microns [$core xMax]]
set bottom [ord::dbu_to_microns [$core yMin]]
set top [ord::dbu_to_microns [$core yMax]]

# Region edges from the macros: the west band, the bank row, the east region
set bank_left 1e9
set bank_right 0
set east_macro_left 1e9
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] == "fakeram_256x64"} {
        set bank_left [expr {min($bank_left, [ord::dbu_to_microns [$box xMin]])}]
        set bank_right [expr {max($bank_right, [ord::dbu_to_microns [$box xMax]])}]
    }
}
if {$bank_right == 0} {
    error "density_regions: no Gram bank in $database"
}
set regions [list \
    "west band" $left [expr {$left + 15.0}] \
    accumulator [expr {$left + 15.0}] $bank_left \
    "Gram banks" $bank_left $bank_right \
    "layer update and report" $bank_right $right]

# Cell and macro area by region, cells split where they straddle an edge
foreach {name x0 x1} $regions {
    set cells($name) 0.0
    set macros($name) 0.0
}
set units {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set height [ord::dbu_to_microns [$box getDY]]
    foreach {name r0 r1} $regions {
        set overlap [expr {min($x1, $r1) - max($x0, $r0)}]
        if {$overlap <= 0} continue
        if {[$master isBlock]} {
            set macros($name) [expr {$macros($name) + $overlap * $height}]
        } elseif {[$master getType] == "CORE"} {
            set cells($name) [expr {$cells($name) + $overlap * $height}]
        }
    }
    if {[$master isBlock] || [$master getType] != "CORE"} continue
    set unit [lindex [split [$inst getName] /] 0]
    if {![string match u_* $unit]} continue
    lappend xs($unit) [expr {($x0 + $x1) / 2.0}]
}

puts [format "%-26s %16s %10s %10s %8s" region "x span (um)" "cells um2" "free um2" density]
foreach {name x0 x1} $regions {
    set free [expr {($x1 - $x0) * ($top - $bottom) - $macros($name)}]
    puts [format "%-26s %7.1f to %6.1f %10.0f %10.0f %7.1f%%" $name $x0 $x1 $cells($name) $free [expr {100.0 * $cells($name) / $free}]]
}

puts ""
puts [format "%-22s %8s %22s" unit cells "x of 5% to 95% (um)"]
foreach unit [lsort [array names xs]] {
    set sorted [lsort -real $xs($unit)]
    set count [llength $sorted]
    set low [lindex $sorted [expr {int(0.05 * $count)}]]
    set high [lindex $sorted [expr {int(0.95 * ($count - 1))}]]
    puts [format "%-22s %8d %10.1f to %7.1f" $unit $count $low $high]
}
