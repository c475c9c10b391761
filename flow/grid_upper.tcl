# M8 and M9 straps at the deck's widest, on the routed database
#
# The floorplan builds the M8 and M9 straps 1.6 um wide at 1.0 um spacing.
# The deck allows 2.0 um (its maximum-width rules M8.W.5 and M9.W.5) at the
# same 1.0 um spacing for edges of 1 um or longer, which gives each rail
# 33.3% of the layer against 30.8%. Both layers carry power alone and no
# signal is routed above M7, so the grid is removed and built again from
# flow/pdn.tcl with LACQUER_UPPER_WIDTH, _PITCH and _OFFSET. Every
# supply shape from M1 to M7, with its vias up to V6, must come back as it
# was, except the ends of the M7 straps outside the core rows, which
# flow/grid_check.py then holds against the routed signals: the stage
# stops otherwise. The database before it stays as 5_route_pre_grid.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

foreach name {LACQUER_UPPER_WIDTH LACQUER_UPPER_PITCH LACQUER_UPPER_OFFSET} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
        error "grid upper: $name is not set"
    }
}

# Supply shapes as text, one entry per wire or via, split into those that
# must stay (below M8, vias below V7) and the upper ones
proc supply_shapes {block} {
    set lower {}
    set upper {}
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "grid upper: no net $name"
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                        set top [[$via getTopLayer] getName]
                    } else {
                        set top [[$via getTopLayer] getName]
                    }
                    set key [list $name via [$via getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    if {$top in {M8 M9}} {
                        lappend upper $key
                    } else {
                        lappend lower $key
                    }
                } else {
                    set layer [[$box getTechLayer] getName]
                    set key [list $name $layer [$box getWireShapeType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    if {$layer in {M8 M9}} {
                        lappend upper $key
                    } else {
                        lappend lower $key
                    }
                }
            }
        }
    }
    return [list [lsort $lower] [lsort $upper]]
}

# Block vias are named by their generator, so a rebuilt grid may number
# them differently; the comparison takes a via's name without its number.
proc unnumbered {shapes} {
    set result {}
    foreach key $shapes {
        if {[lindex $key 1] eq "via"} {
            lset key 2 [regsub -all {_[0-9]+$} [lindex $key 2] {}]
        }
        lappend result $key
    }
    return [lsort $result]
}

lassign [supply_shapes $block] lower_before upper_before
puts "grid upper: before, [llength $lower_before] supply shapes up to M7 and V6, [llength $upper_before] on M8, M9, V7 and V8"

foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}

source $::env(PDN_TCL)
pdngen

lassign [supply_shapes $block] lower_after upper_after
puts "grid upper: after, [llength $lower_after] supply shapes up to M7 and V6, [llength $upper_after] on M8, M9, V7 and V8"

# M7 straps run from the first to the last M8 strap of their net, so their
# ends follow the new M8 straps. That change alone is allowed, where it
# lies outside the core rows; the changed ends go to a report that
# flow/grid_check.py holds against the signal wires and supply vias.
set before [unnumbered $lower_before]
set after [unnumbered $lower_after]
foreach key $before { set in_before($key) 1 }
foreach key $after { set in_after($key) 1 }
set lost {}
set gained {}
foreach key $before {
    if {![info exists in_after($key)]} { lappend lost $key }
}
foreach key $after {
    if {![info exists in_before($key)]} { lappend gained $key }
}
set core [$block getCoreArea]
set core_y0 [$core yMin]
set core_y1 [$core yMax]
set ends {}
set problems {}
foreach key $lost {
    lassign $key net layer type x0 y0 x1 y1
    if {$layer ne "M7" || $type ne "STRIPE"} {
        lappend problems "lost $key"
        continue
    }
    set match {}
    foreach other $gained {
        lassign $other onet olayer otype ox0 oy0 ox1 oy1
        if {$onet eq $net && $olayer eq "M7" && $otype eq "STRIPE" && $ox0 == $x0 && $ox1 == $x1} {
            lappend match $other
        }
    }
    if {[llength $match] != 1} {
        lappend problems "lost $key with [llength $match] straps in its place"
        continue
    }
    set other [lindex $match 0]
    set index [lsearch -exact $gained $other]
    set gained [lreplace $gained $index $index]
    lassign [lrange $other 3 6] - ny0 - ny1
    foreach {a b} [list [expr {min($y0, $ny0)}] [expr {max($y0, $ny0)}] [expr {min($y1, $ny1)}] [expr {max($y1, $ny1)}]] {
        if {$a == $b} continue
        if {$b > $core_y0 && $a < $core_y1} {
            lappend problems "$key becomes $other inside the core rows"
        }
    }
    lappend ends [list $net $x0 $y0 $x1 $y1 $ny0 $ny1]
}
foreach key $gained {
    lappend problems "new $key"
}
if {[llength $problems] > 0} {
    foreach line [lrange $problems 0 9] {
        puts "grid upper:   $line"
    }
    error "grid upper: the rebuilt grid changed [llength $problems] supply shapes up to M7 and V6 beyond the M7 straps' ends"
}
set stream [open $::env(REPORTS_DIR)/5_grid_m7_ends.txt w]
puts $stream "# net x0 y0 x1 y1 new_y0 new_y1 (dbu), M7 straps whose ends the rebuilt grid moved"
foreach line $ends {
    puts $stream $line
}
close $stream
puts "grid upper: [llength $ends] M7 straps with moved ends, all outside the core rows; other supply shapes up to M7 and V6 unchanged"

# The new straps
set width_dbu [ord::microns_to_dbu $::env(LACQUER_UPPER_WIDTH)]
foreach layer {M8 M9} {
    set count 0
    set widths {}
    foreach key $upper_after {
        if {[lindex $key 1] ne $layer} continue
        lassign [lrange $key 3 6] x0 y0 x1 y1
        set w [expr {$layer eq "M8" ? $y1 - $y0 : $x1 - $x0}]
        lappend widths $w
        incr count
    }
    set widths [lsort -integer -unique $widths]
    if {$count == 0 || $widths ne [list $width_dbu]} {
        error "grid upper: $layer has $count straps of widths $widths dbu, not all $width_dbu"
    }
    puts "grid upper: $layer, $count straps [ord::dbu_to_microns $width_dbu] um wide"
}

file rename -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_pre_grid.odb
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "grid upper: written"
