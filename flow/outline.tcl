# Utilization of the frozen outline
# The outline is fixed (DIE_AREA and CORE_AREA in flow/config.mk). This hook
# reports what the netlist fills of the core, at 52% when the outline was
# frozen, with every flop that the scan step replaces counted at its scan
# twin's area, and stops if the outline is not set.

source $::env(PROJECT_DIR)/flow/scan.tcl

foreach name {DIE_AREA CORE_AREA} {
    if {![info exists ::env($name)] || [llength $::env($name)] != 4} {
        error "Outline: $name is not set to the frozen outline"
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set replaced [scan_replacement_flops $block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach inst $replaced {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    set growth [expr {(double([$twin getWidth]) - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $growth}]
}

lassign $::env(CORE_AREA) x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
puts [format "Outline: cells %.1f um2, scan growth %.1f um2 (%d flops), macros %.1f um2" \
    $cell_area $scan_growth [llength $replaced] $macro_area]
puts [format "Outline: die %s, core %s, utilization %.1f%%" $::env(DIE_AREA) $::env(CORE_AREA) \
    [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / $core_area}]]
