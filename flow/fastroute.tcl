# Global routing layers (FASTROUTE_TCL)
# Signals and clocks route on M2 to M7; M8 and M9 carry power only. Held to
# M5 and M6, the upper clock nets overflowed M6 (862 after three rounds even
# without their wide rule), while on M2 to M7 three rounds left 3.
set_routing_layers -signal M2-M7
set_routing_layers -clock M2-M7

# Detailed routing left two thirds of its first-round violations on M2, where
# a flat 0.25 put 46% of the global demand. These adjustments move a quarter
# of M2's demand to M4 and M5 with no overflow.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2
