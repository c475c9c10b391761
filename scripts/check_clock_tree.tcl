# Clock tree and utilization targets, held against a database after the clock tree
# Run as: make check-clock-tree (the flow's make run, for its libraries and settings)
# CHECK_CLOCK_STAGE (default 4_cts), CHECK_CLOCK_DB and CHECK_CLOCK_SPEF name other inputs.

set passed 0
set failed 0
proc item {passed_item name figure limit} {
    global passed failed
    if {$passed_item} {
        incr passed
        set verdict PASS
    } else {
        incr failed
        set verdict FAIL
    }
    puts [format "%-4s  %-44s %-34s limit %s" $verdict $name $figure $limit]
}

proc finish {} {
    global passed failed
    puts "Clock tree check: $passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

foreach name {SCRIPTS_DIR RESULTS_DIR CORNERS LAYER_PARASITICS_FILE PROJECT_DIR} {
    if {![info exists ::env($name)]} {
        item 0 "flow setting $name" "not set" "run through the flow's make run"
        finish
    }
}
set stage [expr {[info exists ::env(CHECK_CLOCK_STAGE)] ? $::env(CHECK_CLOCK_STAGE) : "4_cts"}]
set db_file [expr {[info exists ::env(CHECK_CLOCK_DB)] ? $::env(CHECK_CLOCK_DB) : "$::env(RESULTS_DIR)/$stage.odb"}]
set spef_file [expr {[info exists ::env(CHECK_CLOCK_SPEF)] ? $::env(CHECK_CLOCK_SPEF) : ""}]
set sdc_file $::env(PROJECT_DIR)/constraints/func.sdc
foreach file [concat $db_file $sdc_file $spef_file] {
    if {![file readable $file]} {
        item 0 "input $file" "missing" "readable"
        finish
    }
}

# Design and constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $db_file
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Parasitics
# They follow the SDC, since its set_load is timed wrongly on a SPEF read
# before it.
if {$spef_file eq ""} {
    estimate_parasitics -placement
    set parasitics "placement estimate"
} else {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef_file
    }
    set parasitics $spef_file
}
puts "Clock tree check of $db_file (stage $stage, func mode, parasitics: $parasitics)"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corners $::env(CORNERS)

# Arrival at register clock pins
# Each pin's arrival is taken midway between its early and late arrival, so
# the 5% derate cancels, as in the SDC's port budgets. Values in ps.
proc clock_arrival {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> corner name mark]} continue
            if {$name ne $clock} continue
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $edge])}]
            if {[dict exists $found $corner $side]} {
                set time [tcl::mathfunc::$side $time [dict get $found $corner $side]]
            }
            dict set found $corner $side $time
        }
        $paths finish
    }
    set mid {}
    dict for {corner times} $found {
        if {[dict exists $times min] && [dict exists $times max]} {
            dict set mid $corner [expr {([dict get $times min] + [dict get $times max]) / 2}]
        }
    }
    return $mid
}

proc instance_name {pin} {
    if {$pin eq "" || [$pin is_top_level_port] || [$pin instance] eq "NULL"} {
        return ""
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    return [expr {$inst eq "NULL" ? "" : [$inst getName]}]
}

proc percentile {sorted fraction} {
    set index [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
    return [lindex $sorted $index]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register clock pins of each clock, RAMs included, with their arrivals
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set arrivals {}
set register_clock {}
foreach clock {clk pclk} {
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set inst_name [instance_name $pin]
        dict set register_clock $inst_name $clock
        dict for {corner time} [clock_arrival $pin $clock] {
            dict set arrivals $clock $corner $inst_name $time
        }
    }
}

# RAM clock pins count as registers of the clock that reaches them
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins -quiet "[$inst getName]/clk"]
    if {$pin eq ""} continue
    foreach clock {clk pclk} {
        set times [clock_arrival $pin $clock]
        if {![dict size $times]} continue
        dict set register_clock [$inst getName] $clock
        dict for {corner time} $times {
            dict set arrivals $clock $corner [$inst getName] $time
        }
    }
}

# Insertion delay
set means {}
foreach clock {clk pclk} {
    foreach corner $corners {
        if {![dict exists $arrivals $clock $corner]} {
            item 0 "$clock insertion, $corner" "no register arrival" "registers reached"
            continue
        }
        set times [lsort -real [dict values [dict get $arrivals $clock $corner]]]
        dict set means $clock $corner [mean $times]
        puts [format "      %-4s %-4s insertion over %d clock pins: min %.1f, mean %.1f, max %.1f, p5 %.1f, p50 %.1f, p95 %.1f ps (no limit)" \
            $clock $corner [llength $times] [lindex $times 0] [mean $times] [lindex $times end] \
            [percentile $times 0.05] [percentile $times 0.5] [percentile $times 0.95]]
    }
}

# Tree built
# Every register clock pin hangs on a buffer or inverter, not on the clock
# port or a clock gate's output.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc clock_iterm {inst} {
    return [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]]
}

set on_tree 0
set off_tree {}
dict for {inst_name clock} $register_clock {
    set net [[clock_iterm [$block findInst $inst_name]] getNet]
    set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    if {$driver ne "" && [is_buffer [$driver getInst]]} {
        incr on_tree
    } else {
        lappend off_tree $inst_name
    }
}
set total [dict size $register_clock]
item [expr {$total > 0 && [llength $off_tree] == 0}] "register clock pins on a tree buffer" "$on_tree of $total" "all"
if {[llength $off_tree]} {
    puts "      not on a tree buffer: [lrange $off_tree 0 3]"
}

# Skew within clk
foreach corner $corners {
    if {![dict exists $arrivals clk $corner]} {
        item 0 "clk skew over all registers, $corner" "no register arrival" "50.0 ps"
        continue
    }
    set times [dict values [dict get $arrivals clk $corner]]
    set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    item [expr {$skew <= 50.0}] "clk skew over all registers, $corner" [format "%.1f ps" $skew] "50.0 ps"
}

# Skew on timing paths
# Launch less capture arrival on the worst setup path into each register,
# both registers on clk. A path lists its pins from the endpoint back, so
# the launching register is the first register from the far end. Clock gate enables are left out, since root-level
# gates see an early clock by design, and report_clock_skew counts them.
foreach corner $corners {
    set pairs {}
    foreach end [find_timing_paths -path_delay max -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
        if {![$end is_check] || [$end is_gated_clock]} continue
        set capture [instance_name [$end pin]]
        set launch ""
        foreach pin [lreverse [[$end path] pins]] {
            if {[dict exists $arrivals clk $corner [instance_name $pin]]} {
                set launch [instance_name $pin]
                break
            }
        }
        if {[dict exists $arrivals clk $corner $capture] && [dict exists $arrivals clk $corner $launch]} {
            dict set pairs [list $launch $capture] 1
        }
    }
    set worst ""
    foreach pair [dict keys $pairs] {
        lassign $pair launch capture
        set skew [expr {[dict get $arrivals clk $corner $launch] - [dict get $arrivals clk $corner $capture]}]
        if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
            set worst [list $skew $launch $capture]
        }
    }
    if {$worst eq ""} {
        item 0 "clk skew on register paths, $corner" "no register path" "50.0 ps"
        continue
    }
    lassign $worst skew launch capture
    item [expr {abs($skew) <= 50.0}] "clk skew on register paths, $corner" \
        [format "%+.1f ps over %d pairs" $skew [dict size $pairs]] "50.0 ps"
    puts "      from $launch to $capture"
}

# Port registers
# Registers on the paths of the estimate, report, APB and scan ports, each
# against its clock's mean at every corner, as the functional constraints
# trace them (test_mode and scan_en held low). The scan ports joined the set
# on the fifth pass, where the first flop of scan chain 14 stood 66.3 ps
# after the clk mean at FF on sign-off's measure and outside the set of the
# estimate, report and APB ports. The reset ports stay out: their paths are
# bounded without clock latency (set_max_delay -ignore_clock_latency), so no
# budget of theirs counts from the mean.
set port_registers {}
foreach port [get_ports {est_* rpt_* apb_* scan_in[*] scan_out[*]}] {
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
    }
    foreach pin $pins {
        set inst_name [instance_name $pin]
        if {[dict exists $register_clock $inst_name]} {
            dict set port_registers $inst_name [get_full_name $port]
        }
    }
}
foreach clock {clk pclk} {
    foreach corner $corners {
        set worst ""
        set count 0
        dict for {inst_name port} $port_registers {
            if {[dict get $register_clock $inst_name] ne $clock} continue
            if {![dict exists $arrivals $clock $corner $inst_name]} continue
            set offset [expr {[dict get $arrivals $clock $corner $inst_name] - [dict get $means $clock $corner]}]
            incr count
            if {$worst eq "" || abs($offset) > abs([lindex $worst 0])} {
                set worst [list $offset $inst_name $port]
            }
        }
        if {$worst eq ""} {
            item 0 "$clock port registers off the mean, $corner" "no port register" "30.0 ps"
            continue
        }
        lassign $worst offset inst_name port
        item [expr {abs($offset) <= 30.0}] "$clock port registers off the mean, $corner" \
            [format "%+.1f ps over %d registers" $offset $count] "30.0 ps"
        puts "      $inst_name on $port"
    }
}

# Trunk
# clk_trunk_buf_0 stands nearest the west pin and the last one at the
# middle of the core, all on one row with even steps, held untouchable, and
# each drives the next one alone.
set trunk {}
for {set i 0} {[set inst [$block findInst "clk_trunk_buf_$i"]] ne "NULL"} {incr i} {
    lappend trunk $inst
}
item [expr {[llength $trunk] > 0}] "clk trunk buffers" "[llength $trunk] found" "at least 1"
if {[llength $trunk] > 0} {
    set core [$block getCoreArea]
    set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
    set clk_net [[$block findBTerm clk] getNet]
    set masters {}
    set problems {}
    set net $clk_net
    set previous ""
    foreach inst $trunk {
        set name [$inst getName]
        dict set masters [[$inst getMaster] getName] 1
        if {![$inst isDoNotTouch]} {
            lappend problems "$name is not held"
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads [[$iterm getInst] getName]
            }
        }
        if {$loads ne [list $name]} {
            lappend problems "[$net getName] drives [llength $loads] loads, not $name alone"
        }
        if {![$net isDoNotTouch]} {
            lappend problems "[$net getName] is not held"
        }
        lassign [$inst getLocation] x y
        if {$previous ne ""} {
            lassign $previous previous_x previous_y previous_step
            set step [expr {$x - $previous_x}]
            if {$y != $previous_y} {
                lappend problems "$name is off the trunk's row"
            }
            if {$step <= 0} {
                lappend problems "$name is not east of the one before"
            } elseif {$previous_step ne "" && abs($step - $previous_step) > [[$inst getMaster] getWidth]} {
                lappend problems "$name breaks the trunk's even steps"
            }
            set previous [list $x $y $step]
        } else {
            set previous [list $x $y ""]
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            lappend problems "$name drives nothing"
            break
        }
    }
    set first [lindex $trunk 0]
    set last [lindex $trunk end]
    set pin_box [[$block findBTerm clk] getBBox]
    set die [$block getDieArea]
    set last_center [expr {([[$last getBBox] xMin] + [[$last getBBox] xMax]) / 2.0}]
    if {[$pin_box xMin] != [$die xMin]} {
        lappend problems "the clk pin is not on the west edge"
    }
    if {abs($last_center - $middle) > [[$last getMaster] getWidth]} {
        lappend problems [format "the last buffer stands %.1f um from the core's middle" [expr {($last_center - $middle) / $dbu}]]
    }
    if {[dict size $masters] != 1} {
        lappend problems "the trunk mixes [dict keys $masters]"
    }
    item [expr {[llength $problems] == 0}] "clk trunk in order and untouched" \
        [format "%s, x = %.1f to %.1f um" [lindex [dict keys $masters] 0] \
            [expr {[lindex [$first getLocation] 0] / double($dbu)}] [expr {[lindex [$last getLocation] 0] / double($dbu)}]] \
        "west pin to middle, held"
    foreach problem [lrange $problems 0 4] {
        puts "      $problem"
    }
}

# RAM clock pins
# Each RAM hangs on a buffer of its own that the tree builder takes as a sink
# of the RAM's gated clock, so it is balanced with the registers. Its arrival
# is held to the skew limit against the clk mean at every corner.
proc source_port {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}

set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend rams $inst
    }
}
set joined 0
set worst_ram 0.0
set problems {}
foreach ram $rams {
    set name [$ram getName]
    set net [[clock_iterm $ram] getNet]
    set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    if {$driver eq "" || [[$driver getInst] getName] ne "${name}_clk_buf" || [llength [$net getITerms]] != 2} {
        lappend problems "$name: not clocked by ${name}_clk_buf alone"
        continue
    }
    if {[source_port [[[$driver getInst] findITerm A] getNet]] ne "clk"} {
        lappend problems "$name: ${name}_clk_buf is not fed from clk through the tree"
        continue
    }
    set line [format "      %-40s" $name]
    set within 1
    foreach corner $corners {
        if {![dict exists $arrivals clk $corner $name]} {
            set within 0
            append line ", no arrival at $corner"
            continue
        }
        set offset [expr {[dict get $arrivals clk $corner $name] - [dict get $means clk $corner]}]
        set worst_ram [expr {abs($offset) > abs($worst_ram) ? $offset : $worst_ram}]
        if {abs($offset) > 50.0} {
            set within 0
        }
        append line [format ", %s %+.1f ps off the clk mean" $corner $offset]
    }
    puts $line
    if {$within} {
        incr joined
    } else {
        lappend problems "$name: more than 50.0 ps off the clk mean"
    }
}
item [expr {[llength $rams] == 10 && $joined == 10}] "RAM clock pins on own buffers, near the clk mean" \
    [format "%d of %d RAMs, worst %+.1f ps" $joined [llength $rams] $worst_ram] "10 of 10 within 50.0 ps"
foreach problem [lrange $problems 0 9] {
    puts "      $problem"
}

# Non-default rule
# Every clock net that drives no register or RAM, from each clock port
# through buffers and gates, carries CLK_2S.
set rule [$block findNonDefaultRule CLK_2S]
set upper 0
set without {}
set todo [list [[$block findBTerm clk] getNet] [[$block findBTerm pclk] getNet]]
set seen {}
while {[llength $todo]} {
    set todo [lassign $todo net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ([[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [$master getName]])} {
            set leaf 1
        } elseif {[is_buffer $inst]} {
            lappend todo [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend todo [[$inst findITerm GCLK] getNet]
        }
    }
    if {$leaf} continue
    incr upper
    if {$rule eq "NULL" || [$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne "CLK_2S"} {
        lappend without [$net getName]
    }
}
item [expr {$rule ne "NULL" && $upper > 0 && [llength $without] == 0}] "CLK_2S on non-leaf clock nets" \
    "[expr {$upper - [llength $without]}] of $upper nets" "all, at least one"
if {$rule eq "NULL"} {
    puts "      the block has no rule CLK_2S"
} elseif {[llength $without]} {
    puts "      without it: [lrange $without 0 4]"
}

# Utilization
# Against the outline fixed from the plan's 52% starting utilization. Cells
# added since the floorplan raise it, and no limit is set here.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [regexp {^(DECAP|FILL|TAP)} [$master getName]]} {
        continue
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0 || $cell_area <= 0} {
    item 0 "utilization" "no core or no cells" "52.0% at floorplan"
} else {
    puts [format "      utilization %.1f%%: cells %.0f um2 (no fill, tap or decap), macros %.0f um2, core %.0f um2 (reference: 52.0%% at floorplan, no limit)" \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
}

finish
