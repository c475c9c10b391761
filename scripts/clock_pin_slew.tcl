# Register clock-pin slew at TT on placement estimates (make clock-pin-slew)
#
# A measurement for trials of the clock tree, not a check: it reads a flow
# variant's 4_1_cts.odb, estimates the wires from placement, and prints the
# count of register clock pins over the specification's 60 ps at TT and the
# worst of them. The sign-off figure comes from the routed layout.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 3_place.sdc
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(LACQUER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set scene [sta::find_scene typ]
if {$scene eq "NULL" || $scene eq ""} {
    error "clock pin slew: no corner named typ is loaded"
}
set worst 0.0
set worst_pin ""
set over 0
set count 0
foreach pin [all_registers -clock_pins] {
    incr count
    set pin_worst 0.0
    foreach vertex [$pin vertices] {
        foreach rf {rise fall} {
            set value [$vertex slew_scenes_string $rf [list $scene] max 0 3]
            if {![string is double -strict $value]} {
                error "clock pin slew: unreadable slew '$value' at [get_full_name $pin]"
            }
            set pin_worst [expr {max($pin_worst, $value)}]
        }
    }
    if {$pin_worst > 60.0} {
        incr over
    }
    if {$pin_worst > $worst} {
        set worst $pin_worst
        set worst_pin [get_full_name $pin]
    }
}
if {$count == 0} {
    error "clock pin slew: no register clock pins"
}
puts [format "clock pin slew: %s, %d register clock pins, %d over 60 ps at TT, worst %.1f ps at %s" \
    $::env(FLOW_VARIANT) $count $over $worst $worst_pin]
