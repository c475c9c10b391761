# Wire parasitics for estimates before extraction

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5
# at 19 ohm/um.
set_wire_rc -clock -layer M5
# LACQUER_CLOCK_WIRE_RC gives the clock wires' resistance and capacitance per
# um in its place, for a clock tree trial in a flow variant of its own
# (unset in the flow)
if {[info exists ::env(LACQUER_CLOCK_WIRE_RC)] && $::env(LACQUER_CLOCK_WIRE_RC) ne ""} {
    lassign $::env(LACQUER_CLOCK_WIRE_RC) clock_r clock_c
    set_wire_rc -clock -resistance $clock_r -capacitance $clock_c
    puts "parasitics: clock wires at $clock_r kohm/um and $clock_c fF/um"
}

# Power-only layers
# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
