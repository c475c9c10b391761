# Static IR drop at full-load power, TT, with the sign-off bump row, with two bump rows, and with
# the one row at each position that the bump pitch allows

proc fail {message} {
    puts "ir_two_rows: $message"
    puts "IR TWO ROWS FAIL"
    exit 1
}

proc read_text {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set database [setting IR_DB build/flow/results/asap7/lacquer_pmi/base/6_final.odb]
set power_table [setting IR_POWER build/power/workload/power.instances.tsv]
set sources_file [setting IR_SOURCES signoff/power_sources.toml]
set limits_file [setting IR_LIMITS signoff/lacquer_pmi.limits.toml]
set work [setting IR_WORK build/power/ir]
set supply 0.7
set limit_pct 2.4
set pitch 50.0
set pad 16.0
set positions [setting IR_POSITIONS {0 12.5 25 37.5 50 62.5 75 87.5}]

foreach path [list $database $power_table $sources_file $limits_file] {
    if {![file isfile $path]} {
        fail "$path is missing"
    }
}
file mkdir $work

# Bank power
# Each bank draws the figure that the limits give for an enabled bank, in
# place of its Liberty power. Every bank is enabled at full load.
set text [read_text $limits_file]
if {![regexp {macro_mw\s*=\s*\{([^\}]*)\}} $text -> entries]} {
    fail "no power.macro_mw in $limits_file"
}
foreach {- master milliwatts} [regexp -all -inline {(\w+)\s*=\s*([0-9.]+)} $entries] {
    set bank_watts($master) [expr {$milliwatts / 1000.0}]
}

# Sign-off row
set text [read_text $sources_file]
if {![regexp {first bump (VDD|VSS) at x = ([0-9.]+) um, 50 um pitch} $text -> first_net first_x]} {
    fail "$sources_file does not say where its first bump is"
}
foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[(.*?)\\\]\n" $text -> list]} {
        fail "$sources_file has no sources.$net"
    }
    set points(one_row,$net) {}
    foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
        lappend points(one_row,$net) [list $x $y]
    }
    if {[llength $points(one_row,$net)] == 0} {
        fail "sources.$net in $sources_file holds no M9 point"
    }
}

read_db $database
set_thread_count 4
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set center_y [expr {[ord::dbu_to_microns [$die yMin]] + [ord::dbu_to_microns [$die dy]] / 2.0}]

# M9 straps of each net
foreach net {VDD VSS} {
    set straps($net) {}
    set object [$block findNet $net]
    if {$object eq "NULL"} {
        fail "no net $net in $database"
    }
    foreach swire [$object getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps($net) [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set strap_width [ord::dbu_to_microns [$box getDX]]
        }
    }
    set straps($net) [lsort -real -unique $straps($net)]
    if {[llength $straps($net)] == 0} {
        fail "net $net has no M9 strap"
    }
}

# Points of one pad on a strap, every strap width along the pad
proc pad_points {x y} {
    global pad strap_width
    set count [expr {int($pad / $strap_width + 1e-6)}]
    set result {}
    for {set i 0} {$i < $count} {incr i} {
        lappend result [list $x [expr {$y + ($i - ($count - 1) / 2.0) * $strap_width}]]
    }
    return $result
}

# Two rows
# The pair is 50 um apart, one bump pitch, and sits symmetric about the
# centerline at 25 um either side, the only pair positions that leave the
# same margin to both long edges of the 120 um strip. Along x the lower row
# repeats the sign-off row (first bump and rail order), and the upper row
# starts with the other rail, so each rail's bumps form a checkerboard as in
# a regular bump array.
set other [expr {$first_net eq "VDD" ? "VSS" : "VDD"}]
set points(two_rows,VDD) {}
set points(two_rows,VSS) {}
foreach row_y [list [expr {$center_y - $pitch / 2.0}] [expr {$center_y + $pitch / 2.0}]] row_first [list $first_net $other] {
    set row_other [expr {$row_first eq "VDD" ? "VSS" : "VDD"}]
    set index 0
    for {set x $first_x} {$x < $width} {set x [expr {$x + $pitch}]} {
        set net [expr {$index % 2 == 0 ? $row_first : $row_other}]
        foreach strap $straps($net) {
            if {abs($strap - $x) <= $pad / 2.0} {
                lappend points(two_rows,$net) {*}[pad_points $strap $row_y]
            }
        }
        incr index
    }
}

# Row positions
# Each rail's bumps repeat every 100 um, so first-VDD positions from 0 to
# 87.5 um cover every placement of the row along the strip, with either rail
# first. The sign-off row must be the worst of them.
set cases {one_row two_rows}
foreach x0 $positions {
    set case "at_$x0"
    lappend cases $case
    set points($case,VDD) {}
    set points($case,VSS) {}
    # The row runs on west of the first VDD bump, so a row at 50 um or more
    # also holds the VSS bump before it.
    set start $x0
    set index 0
    while {$start - $pitch + $pad / 2.0 >= 0.0} {
        set start [expr {$start - $pitch}]
        incr index
    }
    for {set x $start} {$x < $width} {set x [expr {$x + $pitch}]} {
        set net [expr {$index % 2 == 0 ? "VDD" : "VSS"}]
        foreach strap $straps($net) {
            if {abs($strap - $x) <= $pad / 2.0} {
                lappend points($case,$net) {*}[pad_points $strap $center_y]
            }
        }
        incr index
    }
}

# Layer resistance
# The kit states no sheet resistance for M8 and M9. They take M7's, the value
# that the sign-off IR check also uses, so both figures rest on the same metal.
set m7_ohms [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} {
    [$tech findLayer $layer] setResistance $m7_ohms
}

# Instance power
# The database escapes brackets in names, the power tables do not.
foreach inst [$block getInsts] {
    set by_name([string map {\\ {}} [$inst getName]]) $inst
}
set table [open $power_table]
set header [split [gets $table] \t]
set name_column [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} {
    fail "$power_table has no instance and total_w columns"
}
set powered 0
set cell_watts 0.0
set bank_total 0.0
set unknown {}
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    set name [lindex $fields $name_column]
    set watts [lindex $fields $power_column]
    if {![string is double -strict $watts]} {
        fail "unparsed power in $power_table: $line"
    }
    if {![info exists by_name($name)]} {
        lappend unknown $name
        continue
    }
    set inst $by_name($name)
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        if {![info exists bank_watts($master)]} {
            fail "no power.macro_mw for $master in $limits_file"
        }
        set watts $bank_watts($master)
        set bank_total [expr {$bank_total + $watts}]
    } else {
        set cell_watts [expr {$cell_watts + $watts}]
    }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set done($name) 1
    incr powered
}
close $table
if {[llength $unknown]} {
    fail "[llength $unknown] instances of $power_table are not in $database, first [lindex $unknown 0]"
}
set missing {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![info exists done($name)]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    fail "[llength $missing] instances have no power in $power_table, first [lindex $missing 0]"
}
puts [format "ir_two_rows: %d instances, cells %.2f mW, banks %.2f mW, from %s" \
    $powered [expr {$cell_watts * 1e3}] [expr {$bank_total * 1e3}] $power_table]

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Analysis, one net and bump set at a time
# Each source is one M9 node of a strap under a pad, square and as wide as
# the strap. The worst drop is read back from the instance voltages.
foreach case $cases {
    foreach net {VDD VSS} {
        set level [expr {$net eq "VDD" ? $supply : 0.0}]
        set vsrc [file join $work $case.$net.vsrc]
        set out [open $vsrc w]
        foreach point $points($case,$net) {
            puts $out [format "%.3f, %.3f, %.3f, %.3f" {*}$point $strap_width $level]
        }
        close $out
        set voltages [file join $work $case.$net.voltage.csv]
        file delete $voltages
        analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages
        if {![file isfile $voltages]} {
            fail "analyze_power_grid wrote no voltages for $net with $case"
        }

        set stream [open $voltages]
        set columns [split [gets $stream] ,]
        set voltage_column [lsearch -exact $columns Voltage]
        set x_column [lsearch -exact $columns "X location"]
        set y_column [lsearch -exact $columns "Y location"]
        if {$voltage_column < 0 || $x_column < 0 || $y_column < 0} {
            fail "$voltages has no Voltage or location column"
        }
        set worst -1.0
        set rows 0
        while {[gets $stream line] >= 0} {
            set fields [split $line ,]
            set voltage [lindex $fields $voltage_column]
            if {![string is double -strict $voltage]} {
                fail "unparsed line in $voltages: $line"
            }
            set drop [expr {abs($voltage - $level)}]
            if {$drop > $worst} {
                set worst $drop
                set where "[lindex $fields 0] ([string trim [lindex $fields $x_column]], [string trim [lindex $fields $y_column]])"
            }
            incr rows
        }
        close $stream
        if {$rows == 0} {
            fail "$voltages holds no instance"
        }
        set result($case,$net) [list $worst $where [llength $points($case,$net)]]
    }
}

# Report
set summary [open [file join $work summary.txt] w]
set failed 0
foreach stream [list stdout $summary] {
    puts $stream "Static IR drop on $database at [format %.2f [expr {($cell_watts + $bank_total) * 1e3}]] mW (full load, TT, $supply V)"
    puts $stream [format "%-9s %-4s %8s %10s %8s  %s" bumps net sources drop_mv drop_pct "worst instance"]
    foreach case $cases {
        foreach net {VDD VSS} {
            lassign $result($case,$net) worst where count
            puts $stream [format "%-9s %-4s %8d %10.2f %8.2f  %s" $case $net $count [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $where]
        }
    }
}
set worst_case ""
set worst_drop -1.0
foreach case $cases {
    if {![string match at_* $case]} continue
    foreach net {VDD VSS} {
        if {[lindex $result($case,$net) 0] > $worst_drop} {
            set worst_drop [lindex $result($case,$net) 0]
            set worst_case "$case $net"
        }
    }
}
set signoff_drop [tcl::mathfunc::max [lindex $result(one_row,VDD) 0] [lindex $result(one_row,VSS) 0]]
foreach stream [list stdout $summary] {
    puts $stream [format "worst row position: %s, %.2f mV (%.2f%%); sign-off row (first bump %s at %s um): %.2f mV" \
        $worst_case [expr {$worst_drop * 1e3}] [expr {100.0 * $worst_drop / $supply}] $first_net $first_x [expr {$signoff_drop * 1e3}]]
}
if {$signoff_drop < $worst_drop - 0.0005} {
    set failed 1
    puts "ir_two_rows: the sign-off row is not at the worst position ($worst_case)"
}
foreach net {VDD VSS} {
    set pct [expr {100.0 * [lindex $result(two_rows,$net) 0] / $supply}]
    if {$pct > $limit_pct} {
        set failed 1
        puts "ir_two_rows: two rows drop $net by [format %.2f $pct]%, over the $limit_pct% limit"
    }
}
close $summary
if {$failed} {
    puts "IR TWO ROWS FAIL"
    exit 1
}
puts "IR TWO ROWS PASS: the two-row drop is within $limit_pct% on both rails and the sign-off row is at the worst position (the one-row figure is judged by sign-off)"
