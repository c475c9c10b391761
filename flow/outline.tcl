# Core outline from the synthesized area

source $::env(PROJECT_DIR)/flow/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area
# Every flop that the scan step replaces is counted at its scan twin's area.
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

# Outline
# The die is a 4:1 strip. The core fills it, less a margin of four rows,
# at 52% utilization of cells, scan flops and macros.
set utilization 0.52
set aspect 4.0
set margin 1.08
set row_height 0.27
set site_width 0.054
set core_target [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
set core_height [expr {(sqrt(36.0 * $margin * $margin + 16.0 * $core_target) - 6.0 * $margin) / 8.0}]

# The SRAM pins sit on M4 tracks 48 nm apart only if the core's top edge,
# where the banks are flush, lies on a multiple of 48 nm. The outline takes the
# nearest row count that gives one, and the width that keeps the die 4:1.
set nearest [expr {int(round($core_height / $row_height))}]
foreach offset {0 1 -1 2 -2 3 -3 4 -4} {
    set rows [expr {$nearest + $offset}]
    if {round(($margin + $rows * $row_height) * 1000) % 48 == 0} break
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set sites [expr {int(round(($aspect * $die_height - 2 * $margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: cells %.1f um2, scan growth %.1f um2 (%d flops), macros %.1f um2" \
    $cell_area $scan_growth [llength $replaced] $macro_area]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um (%.3f:1), utilization %.1f%%" \
    $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] \
    [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]
