# Floorplan and scan targets, held against the placed design and the flow's settings
# Run as: openroad -no_init -exit scripts/check_floorplan.tcl
# CHECK_CONFIG, CHECK_FLOORPLAN_DB, CHECK_PLACED_DB and CHECK_NETLIST name other inputs.

set results build/flow/results/asap7/lacquer_pmi/base
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
set floorplan_file [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$results/2_floorplan.odb"}]
set placed_file [expr {[info exists ::env(CHECK_PLACED_DB)] ? $::env(CHECK_PLACED_DB) : "$results/3_place.odb"}]
set netlist_file [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$results/1_2_yosys.v"}]

set passed 0
set failed 0
proc check {condition message} {
    global passed failed
    if {[uplevel 1 [list expr $condition]]} {
        incr passed
    } else {
        incr failed
        puts "FAIL: $message"
    }
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

foreach file [list $config_file $floorplan_file $placed_file $netlist_file] {
    if {![file readable $file]} {
        check 0 "$file is missing"
        finish
    }
}

# Flow settings
set settings {}
set config [open $config_file]
while {[gets $config line] >= 0} {
    if {[regexp {^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    check {[dict exists $settings $name] && [dict get $settings $name] eq $expected} \
        "$name must be $expected in $config_file"
}
check {[dict exists $settings MACRO_ROWS_HALO_X] && [dict get $settings MACRO_ROWS_HALO_X] <= 2.0} \
    "MACRO_ROWS_HALO_X must leave 14 um of rows in an 18 um channel"

proc load {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    return [[$db getChip] getBlock]
}

proc microns {block value} {
    return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc box_area {box} {
    return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}

# Utilization at floorplan
# Cells, taps and macros over the core, with the scan flops already in.
set block [load $floorplan_file]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / [box_area [$block getCoreArea]]}]
puts [format "Utilization at floorplan: %.1f%%" $utilization]
check {abs($utilization - 52.0) <= 2.0} [format "utilization at floorplan is %.1f%%, not 52%% +- 2" $utilization]
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
check {abs($aspect - 4.0) <= 0.08} [format "die aspect ratio is %.2f, not 4:1" $aspect]

# The outline fixed at RTL freeze (specification, Physical plan), exactly, in
# the floorplan database and the placed one
proc outline_um {block box} {
    return [format "%.3f %.3f %.3f %.3f" [microns $block [$box xMin]] [microns $block [$box yMin]] \
        [microns $block [$box xMax]] [microns $block [$box yMax]]]
}
set frozen_die "0.000 0.000 479.520 119.880"
set frozen_core "1.080 1.080 478.440 118.800"
foreach {what file} [list floorplan $floorplan_file placed $placed_file] {
    set outline_block [load $file]
    set die_um [outline_um $outline_block [$outline_block getDieArea]]
    set core_um [outline_um $outline_block [$outline_block getCoreArea]]
    puts "Outline ($what): die $die_um, core $core_um"
    check {$die_um eq $frozen_die} "die of the $what database is $die_um, not the frozen $frozen_die"
    check {$core_um eq $frozen_core} "core of the $what database is $core_um, not the frozen $frozen_core"
}

# Placed design
set block [load $placed_file]
set dbu [$block getDbUnitsPerMicron]
set tech [[$block getDataBase] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set die [$block getDieArea]

proc find_macro {block master_name pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Macros
set pairs {}
for {set i 0} {$i < 4} {incr i} {
    lappend pairs [list fakeram_256x64 "u_bank_a$i/u_macro\$" "u_bank_b$i/u_macro\$"]
}
lappend pairs {fakeram7_128x64 {u_layer_bank0/u_macro$} {u_layer_bank1/u_macro$}}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set orient [$inst getOrient]
        check {$orient in {R0 MY}} "[$inst getName] is $orient, not R0 or MY"
        set box [$inst getBBox]
        check {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0} "[$inst getName] is off the manufacturing grid"
        check {[$box yMax] == [$core yMax]} "[$inst getName] is not flush with the north edge"
        check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "[$inst getName] is not fixed"
    }
}
check {[llength $macros] == 10} "[llength $macros] macros, not 10"
foreach inst $macros {
    set box [$inst getBBox]
    check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} \
        "[$inst getName] lies outside the core"
    foreach other $macros {
        if {[$other getId] <= [$inst getId]} continue
        set box_o [$other getBBox]
        set apart [expr {[$box xMax] <= [$box_o xMin] || [$box_o xMax] <= [$box xMin] || [$box yMax] <= [$box_o yMin] || [$box_o yMax] <= [$box yMin]}]
        check {$apart} "[$inst getName] overlaps [$other getName]"
    }
}
set previous ""
set channels {}
foreach pair $pairs {
    lassign $pair master pattern_a pattern_b
    set bank_a [find_macro $block $master $pattern_a]
    set bank_b [find_macro $block $master $pattern_b]
    if {[llength $bank_a] != 1 || [llength $bank_b] != 1} {
        check 0 "no single $master matches $pattern_a and $pattern_b"
        continue
    }
    check {[$bank_a getOrient] eq "MY"} "[$bank_a getName] is [$bank_a getOrient], not MY with pins east"
    check {[$bank_b getOrient] eq "R0"} "[$bank_b getName] is [$bank_b getOrient], not R0 with pins west"
    set box_a [$bank_a getBBox]
    set box_b [$bank_b getBBox]
    set channel [microns $block [expr {[$box_b xMin] - [$box_a xMax]}]]
    check {abs($channel - 18.0) < 0.001} [format "channel of [$bank_a getName] is %.3f um, not 18" $channel]
    lappend channels [list [$box_a xMax] [$box_b xMin] [expr {min([$box_a yMin], [$box_b yMin])}]]
    if {$master eq "fakeram_256x64" && $previous ne ""} {
        set gap [microns $block [expr {[$box_a xMin] - [$previous xMax]}]]
        check {abs($gap - 1.0) < 0.001} [format "pair of [$bank_a getName] stands %.3f um from its neighbour, not 1" $gap]
    }
    if {$master eq "fakeram_256x64"} {
        set previous $box_b
        set gram_east [$box_b xMax]
        if {![info exists gram_west]} {
            set gram_west [$box_a xMin]
        }
    } else {
        check {[$box_a xMin] > $gram_east} "the layer banks are not east of the Gram banks"
    }
}

# Keep-outs
# Rows stay 1 um from every macro, and each channel keeps at least 14 um
# of rows.
set halo [expr {$dbu * 1.0 - 1}]
set crowded {}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo
            && [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
            lappend crowded "[$row getName] at [$inst getName]"
        }
    }
}
check {[llength $crowded] == 0} "rows within 1 um of a macro: [lrange $crowded 0 4]"
foreach channel $channels {
    lassign $channel left right bottom
    set widest 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < $bottom || [$row_box xMax] <= $left || [$row_box xMin] >= $right} continue
        set width [expr {min([$row_box xMax], $right) - max([$row_box xMin], $left)}]
        set widest [expr {max($widest, $width)}]
    }
    set widest [microns $block $widest]
    check {$widest >= 14.0} [format "channel at x = %.1f um keeps %.2f um of rows, under 14" [microns $block $left] $widest]
}

# Pins by interface and edge
proc edge_of {block bterm} {
    set die [$block getDieArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}
set max_layer [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        check 0 "pin $name is not placed"
        continue
    }
    set edge [edge_of $block $bterm]
    set box [[lindex $bpins 0] getBBox]
    set layer [[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer]
    check {[$layer getRoutingLevel] <= $max_layer} "pin $name is on [$layer getName], above M7"
    switch -regexp -- $name {
        {^est_} {
            check {$edge eq "north" && [$box xMax] < $gram_west && [$box xMin] > [$core xMin] + 15 * $dbu} \
                "$name is not on the north edge above the accumulator"
        }
        {^rpt_} {
            check {$edge eq "south" && [$box xMin] > $gram_east} "$name is not on the south edge at the east end"
        }
        default {
            check {$edge eq "west"} "$name is on the $edge edge, not the west"
        }
    }
}

# Routing layers
# M8 and M9 carry the supplies only.
foreach layer_name {M8 M9} {
    set found 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $layer_name} {
                    if {[$net getSigType] in {POWER GROUND}} {
                        set found 1
                    } else {
                        check 0 "signal net [$net getName] has a shape on $layer_name"
                    }
                }
            }
        }
    }
    check $found "no power strap on $layer_name"
}

# Scan chains
# Each chain is traced from its scan_in through the SI pins, behind any
# buffers, to the AND gate with test_mode that drives its scan_out.
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend loads {*}[loads_of [[$inst findITerm Y] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc port_behind {net} {
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc scan_out_of {net} {
    set names {}
    foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            lappend names {*}[scan_out_of [[[$iterm getInst] findITerm Y] getNet]]
        }
    }
    return $names
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
set lengths {}
for {set chain 0} {$chain < 17} {incr chain} {
    set clock [expr {$chain < 16 ? "clk" : "pclk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended 0
    while {!$ended} {
        set loads [loads_of $net]
        set next ""
        set gate ""
        foreach iterm $loads {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^SDFH} $master] && $pin eq "SI"} {
                set next $inst
            } elseif {[regexp {^AND2} $master] && [llength [scan_out_of [[$inst findITerm Y] getNet]]]} {
                set gate $iterm
            }
        }
        if {$next eq "" && $gate ne ""} {
            set inst [$gate getInst]
            set other [expr {[[$gate getMTerm] getName] eq "A" ? "B" : "A"}]
            set gated [expr {[port_behind [[$inst findITerm $other] getNet]] eq "test_mode"}]
            set outputs [scan_out_of [[$inst findITerm Y] getNet]]
            check $gated "chain $chain ends in [$inst getName], which is not gated by test_mode"
            check {$outputs eq [list "scan_out\[$chain\]"]} "chain $chain ends on $outputs, not scan_out\[$chain\]"
            set ended 1
        }
        if {$ended} break
        if {$next eq ""} {
            check 0 "chain $chain breaks after $length flops"
            break
        }
        set name [$next getName]
        if {[dict get $scan_flops $name]} {
            check 0 "chain $chain loops at $name"
            break
        }
        dict set scan_flops $name 1
        set source [port_behind [[$next findITerm CLK] getNet]]
        check {$source eq $clock} "$name in chain $chain is clocked by '$source', not $clock"
        check {[[$next findITerm SE] getNet] ne "NULL" && [port_behind [[$next findITerm SE] getNet]] eq "scan_en"} \
            "$name has SE off scan_en"
        incr length
        set net [[$next findITerm QN] getNet]
    }
    lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
check {$unchained == 0} "$unchained scan flops are in no chain"
set clk_lengths [lrange $lengths 0 15]
set longest [tcl::mathfunc::max {*}$clk_lengths]
set shortest [tcl::mathfunc::min {*}$clk_lengths]
check {$shortest > 0 && ($longest - $shortest) <= 0.1 * $shortest} \
    "clk chains run from $shortest to $longest flops, not within 10%"
check {[lindex $lengths 16] > 0} "chain 16 holds no pclk flop"
puts "Chain lengths: $lengths"

# Supplies
# Every supply pin of the placed design is on its net, and each net's grid
# is in one piece from the M9 pins down. The grid is traced on the floorplan
# database, because cells from global placement sit off their rows until
# they are legalized.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        check {$net ne "NULL" && [$net getName] eq $expected} "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
}
read_db $floorplan_file
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
foreach supply {VDD VSS} {
    check {![catch {check_power_grid -net $supply}]} "$supply grid is not connected in one piece"
}

# Synchronizers stay out of the chains
source [file join [file dirname [info script]] .. flow scan.tcl]
set ::env(RESULTS_DIR) [file dirname $netlist_file]
set ::env(DESIGN_NAME) lacquer_pmi
foreach path [synchronizer_paths] {
    foreach inst [$block getInsts] {
        if {[string first $path/ [$inst getName]] == 0} {
            check {![regexp {^SDF} [[$inst getMaster] getName]]} "synchronizer flop [$inst getName] is scanned"
        }
    }
}

finish
