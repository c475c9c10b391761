# Power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# M8 and M9 carry power only, so their straps take as much of the layer as
# the spacing rule for wide metal allows. M7 straps stay under a fifth of its
# tracks: each 0.544 um strap blocks about 11 of the 169 tracks in a pitch.
# The floorplan builds them 1.6 um wide; flow/grid_upper.tcl rebuilds them on
# the routed database at the deck's widest (LACQUER_UPPER_WIDTH, _PITCH and
# _OFFSET, runs/power.rst).
set upper_width [expr {[info exists ::env(LACQUER_UPPER_WIDTH)] ? $::env(LACQUER_UPPER_WIDTH) : 1.6}]
set upper_pitch [expr {[info exists ::env(LACQUER_UPPER_PITCH)] ? $::env(LACQUER_UPPER_PITCH) : 5.2}]
set upper_offset [expr {[info exists ::env(LACQUER_UPPER_OFFSET)] ? $::env(LACQUER_UPPER_OFFSET) : 0.5}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing 1.0 -pitch $upper_pitch -offset $upper_offset
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing 1.0 -pitch $upper_pitch -offset $upper_offset

# Vias
# Default via arrays break the deck's cut spacing on V6 and V8, so those
# connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# Their supply pins are M4 stripes across the whole macro. The core's M5
# straps run over them, and this grid drops the vias.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram_256x64 fakeram7_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
