# Scan procedures shared by the outline, replacement and stitching steps

# Hierarchical paths of the synchronizer wrappers, found in the synthesized
# netlist, where each kept module still stands on its own
proc synchronizer_paths {} {
    set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
    set children {}
    set module ""
    while {[gets $netlist line] >= 0} {
        if {[regexp {^module\s+\\?([^\s(]+)} $line -> name]} {
            set module $name
        } elseif {[regexp {^\s+\\?(\S+)\s+\\?(\S+)\s+\($} $line -> type instance]} {
            dict lappend children $module [list $type $instance]
        }
    }
    close $netlist

    set paths {}
    set pending [list [list $::env(DESIGN_NAME) ""]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry module prefix
        if {![dict exists $children $module]} continue
        foreach child [dict get $children $module] {
            lassign $child type instance
            if {![dict exists $children $type]} continue
            set path [string map {[ \\[ ] \\]} $prefix$instance]
            if {[regexp {^(reset_sync|sync_2ff)(\$|$)} $type]} {
                lappend paths $path
            } else {
                lappend pending [list $type $prefix$instance/]
            }
        }
    }
    if {![llength $paths]} {
        error "scan: no reset_sync or sync_2ff instance in the netlist"
    }
    return $paths
}

# Flops that get a scan twin: every flop but the synchronizers'
proc scan_replacement_flops {block} {
    set synchronizers [synchronizer_paths]
    set flops {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
        set inside 0
        foreach path $synchronizers {
            if {[string first $path/ $name] == 0} {
                set inside 1
                break
            }
        }
        if {$inside} continue
        if {![regexp {^DFFHQNx[0-9]_} $master]} {
            error "scan: $name is a $master, which has no scan twin"
        }
        lappend flops $inst
    }
    return $flops
}

# The scan flop of the same drive and Vt
proc scan_twin {master} {
    regsub {^DFFHQN} [$master getName] SDFH name
    set twin [[ord::get_db] findMaster $name]
    if {$twin eq "NULL"} {
        error "scan: no scan twin $name for [$master getName]"
    }
    return $twin
}
