# Hand-off views of the sign-off layout in one mode at one corner (make views)

foreach name {VIEW_DB VIEW_SPEF VIEW_MODE VIEW_CORNER VIEW_OUT CORNERS PROJECT_DIR SCRIPTS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "views: $name is not set"
        exit 1
    }
}
if {[llength $::env(CORNERS)] != 1} {
    puts "views: CORNERS must name one corner, not '$::env(CORNERS)'"
    exit 1
}
foreach file [list $::env(VIEW_DB) $::env(VIEW_SPEF)] {
    if {![file readable $file]} {
        puts "views: $file is missing"
        exit 1
    }
}
set mode $::env(VIEW_MODE)
set label $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
set design lacquer_pmi

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DB)

# Layout views, once
if {[info exists ::env(VIEW_LAYOUT)] && $::env(VIEW_LAYOUT)} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    write_verilog $out/$design.v
}

# Parasitics
# Names in the flat layout hold slashes, so the SPEF uses another divider,
# which the reader must use too.
set stream [open $::env(VIEW_SPEF)]
set divider /
while {[gets $stream line] >= 0 && ![string match {\*D_NET*} $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
}
close $stream
sta::set_path_divider $divider
read_spef $::env(VIEW_SPEF)
sta::set_path_divider /

# Clock ports without a driving cell
# write_timing_model counts the driving cell of a clock port into every arc
# of the model (about 25 ps here), while the chip drives clk and pclk from
# its own tree. The mode's SDC is read as it stands, with the clock ports
# left out of its set_driving_cell.
rename set_driving_cell {}
proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend ports $port
        }
    }
    sta::set_driving_cell {*}[lrange $args 0 end-1] $ports
    puts "views: driving cell on [llength $ports] ports, none on [join $clock_ports { and }]"
    incr ::driving_cell_calls
}
set ::driving_cell_calls 0

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {$::driving_cell_calls == 0} {
    puts "views: the SDC's set_driving_cell did not pass through this script"
    exit 1
}
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
puts "views: $mode $label worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]], hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

set lib_file $out/${design}_${mode}_$label.lib
write_timing_model -library_name ${design}_${mode}_$label -cell_name $design $lib_file

# Supply pins and the area line
# The model lists VDD and VSS as signal inputs and leaves the cell's area
# line without its semicolon. Both are put right here, so that the chip's
# tools see the supplies as power and ground pins.
set stream [open $lib_file]
set text [read $stream]
close $stream
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    puts "views: no nom_voltage in $lib_file"
    exit 1
}
set supplies {VDD primary_power VSS primary_ground}
set edits 0
incr edits [regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text]
incr edits [regsub {(\n\s*area\s*:\s*[0-9.]+)\s*\n} $text "\\1;\n" text]
foreach {supply type} $supplies {
    set group "pin(\"$supply\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
    set pg_group "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
    if {[string first $group $text] >= 0} {
        set text [string map [list $group $pg_group] $text]
        incr edits
    }
}
if {$edits != 4} {
    puts "views: $edits of 4 edits to $lib_file made, the model's text has changed"
    exit 1
}
set stream [open $lib_file w]
puts -nonewline $stream $text
close $stream

write_sdc -no_timestamp $out/${design}_${mode}_$label.sdc
puts "views: wrote ${design}_${mode}_$label.lib and .sdc"
