# Hold repair on scan shift paths, after the clock tree

# Where a chain passes from one gated branch to the next, the next flop may
# be clocked up to 230 ps later than the one before. The stock
# hold repair buffers the driver, which also slows its functional loads, and
# stalls on these paths. Each failing SI pin is delayed alone with a chain of
# buffers beside its flop.

source $::env(PROJECT_DIR)/flow/parasitics_update.tcl

set margin $::env(HOLD_SLACK_MARGIN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Delay cell
# The HB delay cells are barred by *xp*, so the smallest LVT buffer serves.
# At SS with placement parasitics it adds 18 to 20 ps to a shift path.
set delay_cell BUFx2_ASAP7_75t_L
foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $delay_cell]} {
        error "si hold: $delay_cell is barred by DONT_USE_CELLS ($pattern)"
    }
}
set hold_step 18.0
set setup_step 21.0

set si_pins [get_pins -hierarchical */SI]
if {[llength $si_pins] == 0} {
    error "si hold: no SI pins found"
}
set added 0
set last_deficit ""
set round 0

while {1} {
    incr round

    # Failing SI pins
    set failing {}
    set deficit 0.0
    set worst ""
    foreach pin $si_pins {
        set slack [get_property $pin slack_min]
        if {$slack < $margin} {
            lappend failing [list $pin $slack [get_property $pin slack_max]]
            set deficit [expr {$deficit + $margin - $slack}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    if {[llength $failing] == 0} {
        puts "si hold: round $round, no SI pin under the $margin ps margin"
        break
    }
    puts [format "si hold: round %d, %d SI pins under the %s ps margin, worst %.1f ps, %.1f ns short" \
        $round [llength $failing] $margin $worst [expr {$deficit / 1000.0}]]
    if {$last_deficit ne "" && $deficit >= $last_deficit} {
        error "si hold: round [expr {$round - 1}] gained nothing, [llength $failing] SI pins still fail"
    }
    if {$round > 8} {
        error "si hold: [llength $failing] SI pins still fail after [expr {$round - 1}] rounds"
    }
    set last_deficit $deficit

    # Buffers between each failing pin and its net
    # insert_buffer is always given -buffer_name and -net_name. Without them
    # it crashes on this hierarchical database (signal 11 in
    # dbBlock::makeNewInstName, which is passed no base name).
    set round_added 0
    foreach item $failing {
        lassign $item pin slack setup
        set count [expr {int(ceil(($margin - $slack) / $hold_step))}]
        if {$setup - $count * $setup_step <= 0} {
            error [format "si hold: %s needs %d buffers but has only %.1f ps of setup slack" \
                [get_full_name $pin] $count $setup]
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "si hold: [get_full_name $pin] has no placed shape"
        }
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        for {set i 0} {$i < $count} {incr i} {
            if {[catch {insert_buffer -buffer_cell $delay_cell -load_pins $pin \
                    -buffer_name si_hold_buf -net_name si_hold_net -location $location} message]} {
                error "si hold: no buffer inserted at [get_full_name $pin]: $message"
            }
            incr round_added
        }
    }
    incr added $round_added
    puts "si hold: round $round, $round_added buffers added"
    lacquer_estimate_placement
}

# Setup on the shift paths
set worst_setup ""
foreach pin $si_pins {
    set slack [get_property $pin slack_max]
    if {$worst_setup eq "" || $slack < $worst_setup} {
        set worst_setup $slack
    }
}
puts [format "si hold: %d buffers on SI pins, worst SI setup slack %.1f ps" $added $worst_setup]
if {$worst_setup <= 0} {
    error "si hold: a shift path now fails setup"
}
