# Wire parasitics for estimates before extraction

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5
# at 19 ohm/um.
set_wire_rc -clock -layer M5

# Power-only layers
# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
