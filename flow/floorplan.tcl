# Macro and pin placement along the strip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]

proc find_macro {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master_name match $pattern"
    }
    return [lindex $found 0]
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Regions, west to east
# The west band and the bank row have fixed widths. What is left goes to
# the accumulator and to the layer update and report region, 65 to 90.
set west_band 15.0
set channel 18.0
set pair_gap 1.0
set gram_master [[find_macro fakeram_256x64 {u_bank_a0/u_macro$}] getMaster]
set layer_master [[find_macro fakeram7_128x64 {u_layer_bank0/u_macro$}] getMaster]
set gram_width [microns [$gram_master getWidth]]
set gram_height [microns [$gram_master getHeight]]
set layer_width [microns [$layer_master getWidth]]
set layer_height [microns [$layer_master getHeight]]
set gram_pair [expr {2 * $gram_width + $channel}]
set layer_pair [expr {2 * $layer_width + $channel}]
set bank_row [expr {4 * $gram_pair + 3 * $pair_gap}]
set remainder [expr {$core_width - $west_band - $bank_row}]
set accumulator_width [expr {$remainder * 65.0 / 155.0}]
set east_width [expr {$remainder - $accumulator_width}]
if {$east_width < $layer_pair + 2 * $pair_gap} {
    error "floorplan: the east region is $east_width um wide, too narrow for the layer banks"
}
set accumulator_left [expr {$core_left + $west_band}]
set bank_left [expr {$accumulator_left + $accumulator_width}]
set east_left [expr {$bank_left + $bank_row}]

# Gram bank pairs
# A_i is mirrored so that its pins face B_i's across the channel. Both are
# flush with the north edge, on the manufacturing grid.
set x [expr {round($bank_left * 1000) / 1000.0}]
for {set i 0} {$i < 4} {incr i} {
    set bank_a [find_macro fakeram_256x64 "u_bank_a$i/u_macro\$"]
    set bank_b [find_macro fakeram_256x64 "u_bank_b$i/u_macro\$"]
    set y [expr {$core_top - $gram_height}]
    place_macro -macro_name [$bank_a getName] -location [list $x $y] -orientation MY
    place_macro -macro_name [$bank_b getName] -location [list [expr {$x + $gram_width + $channel}] $y] -orientation R0
    set x [expr {$x + $gram_pair + $pair_gap}]
}

# Layer bank pair, the same way, centred in the east region
set x [expr {round(($east_left + ($east_width - $layer_pair) / 2.0) * 1000) / 1000.0}]
set y [expr {$core_top - $layer_height}]
set bank_0 [find_macro fakeram7_128x64 {u_layer_bank0/u_macro$}]
set bank_1 [find_macro fakeram7_128x64 {u_layer_bank1/u_macro$}]
place_macro -macro_name [$bank_0 getName] -location [list $x $y] -orientation MY
place_macro -macro_name [$bank_1 getName] -location [list [expr {$x + $layer_width + $channel}] $y] -orientation R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Pins
# Each interface's pins are spread evenly over its stretch of edge, in bus
# order. North and south pins are on M5, west pins on M4.
proc place_edge_pins {names edge from to} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set count [llength $names]
    set step [expr {($to - $from) / double($count)}]
    set position [expr {$from + $step / 2.0}]
    foreach name $names {
        switch $edge {
            north { set location [list $position [microns [$die yMax]]]; set layer M5; set size {0.024 0.144} }
            south { set location [list $position [microns [$die yMin]]]; set layer M5; set size {0.024 0.144} }
            west  { set location [list [microns [$die xMin]] $position]; set layer M4; set size {0.144 0.024} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Estimates above the accumulator
set est_pins [concat est_valid est_ready est_last [bus est_data 128]]
place_edge_pins $est_pins north $accumulator_left [expr {$accumulator_left + $accumulator_width}]

# Reports at the east end
set rpt_pins [concat rpt_valid rpt_ready rpt_last [bus rpt_data 64]]
place_edge_pins $rpt_pins south $east_left $core_right

# West edge, south to north: scan, clocks and resets, APB
set die_top [microns [[$block getDieArea] yMax]]
set test_pins [concat test_mode scan_en [bus scan_in 17] [bus scan_out 17]]
set clock_pins {clk rst_n pclk presetn}
set apb_pins [concat apb_sel apb_enable apb_write apb_ready apb_slverr apb_irq \
    [bus apb_addr 12] [bus apb_wdata 32] [bus apb_rdata 32]]
set third [expr {$die_top / 3.0}]
place_edge_pins $test_pins west 0.0 $third
place_edge_pins $clock_pins west $third [expr {2 * $third}]
place_edge_pins $apb_pins west [expr {2 * $third}] $die_top
