# Clock tree, before the tree builder (PRE_CTS_TCL)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# RAM clock buffers
# Each RAM's clock pin gets a buffer of its own beside the pin, on the RAM's
# gated clock, so that the tree builder takes a branch to every RAM. Joining
# the pins to the finished register tree instead left the east banks 150 to
# 170 um from the nearest leaf of their own gated clock (runs/clock-tree.rst).
set ram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set n_ram 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match fakeram* [$master getName]]} {
        continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "clock tree: [$inst getName] has no clock net"
    }
    set box [$iterm getBBox]
    set name "[$inst getName]_clk_buf"
    set buffer [odb::dbInst_create $block $ram_buffer $name]
    $buffer setLocation [expr {[$box xMin] - 1000}] [expr {[$box yMin]}]
    $buffer setPlacementStatus PLACED
    set ram_net [odb::dbNet_create $block "[$inst getName]_clk"]
    $ram_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $ram_net
    [$buffer findITerm Y] connect $ram_net
    [$buffer findITerm A] connect $net
    incr n_ram
}
if {$n_ram != 10} {
    error "clock tree: $n_ram RAM clock pins found, 10 expected"
}
puts "clock tree: RAM clock buffers: $n_ram"

# Clock gates
# The RTL instantiates the smallest gate, ICGx1, which gave 190 ps of slew on
# its output in the first tree. Every gate drives a tree of its own, so each
# is sized to ICGx4 ahead of the tree builder.
set icg_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set n_icg 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
        $inst swapMaster $icg_master
        incr n_icg
    }
}
puts "clock tree: clock gates sized to ICGx4: $n_icg"

# clk trunk
# Buffers every 60 um from the pin to the middle of the core, on the row
# nearest the pin's height (the pin sits on the west edge, close to the
# centerline).
set trunk_cell BUFx16f_ASAP7_75t_L
set trunk_step_um 60.0
set master [[ord::get_db] findMaster $trunk_cell]
if {$master eq "NULL"} {
    error "clock tree: no master $trunk_cell"
}

set clk_term [$block findBTerm clk]
set clk_net [$clk_term getNet]
set pin_box [$clk_term getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set core [$block getCoreArea]
set mid_x [expr {([$core xMin] + [$core xMax]) / 2}]

# The row nearest the pin and the site grid
set best_row ""
set best_d 1e12
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    set d [expr {abs($y - $pin_y)}]
    if {$d < $best_d} {
        set best_d $d
        set best_row $row
    }
}
set row_y [lindex [$best_row getOrigin] 1]
set row_x0 [lindex [$best_row getOrigin] 0]
set site_w [[$best_row getSite] getWidth]
set row_orient [$best_row getOrient]

# Buffer positions from the middle back towards the pin
set xs {}
set x [expr {double($mid_x)}]
while {$x > [$core xMin] + $trunk_step_um * $dbu / 2} {
    set xs [linsert $xs 0 $x]
    set x [expr {$x - $trunk_step_um * $dbu}]
}

# Loads of clk move to the trunk's end
set loads {}
foreach iterm [$clk_net getITerms] {
    lappend loads $iterm
}

set prev_net $clk_net
set trunk_nets [list [$clk_net getName]]
set trunk_insts {}
set i 0
foreach x $xs {
    set name "clk_trunk_buf_$i"
    set inst [odb::dbInst_create $block $master $name]
    set sx [expr {$row_x0 + round(($x - $row_x0) / $site_w) * $site_w}]
    $inst setOrient $row_orient
    $inst setLocation $sx $row_y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $prev_net
    if {$i == [llength $xs] - 1} {
        set out_name clk_root
    } else {
        set out_name "clk_trunk_$i"
    }
    set out [odb::dbNet_create $block $out_name]
    $out setSigType CLOCK
    [$inst findITerm Y] connect $out
    lappend trunk_insts $name
    lappend trunk_nets $out_name
    set prev_net $out
    incr i
}
set root_net $prev_net
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
}
set ::lacquer_trunk_insts $trunk_insts
set ::lacquer_trunk_nets [lrange $trunk_nets 1 end-1]
puts "clock tree: clk trunk of [llength $trunk_insts] $trunk_cell from x = [expr {[lindex $xs 0] / $dbu}] to [expr {[lindex $xs end] / $dbu}] um at y = [expr {$row_y / double($dbu)}] um, [llength $loads] loads on clk_root"

# The trunk's buffers and nets are made untouchable once the tree is built
# (flow/clock_join.tcl): the tree builder itself refuses to connect the root
# buffer it places behind clk_root while they are.

# Tree builder
# The builder starts from the clk pin, passes the trunk (each of its nets has
# one load and is left as it is) and builds a tree below clk_root, below
# pclk and below every clock gate, and balances them through the gates. A
# trial with the builder held to those nets (-clk_nets) lost that balance:
# flop arrivals at SS spread 508 to 675 ps (5th to 95th percentile), against
# 804 to 887 ps without the list (runs/clock-tree.rst).
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -apply_ndr none]
# LACQUER_CTS_ARGS_EXTRA adds builder options for a trial in a flow variant of
# its own (unset in the flow)
if {[info exists ::env(LACQUER_CTS_ARGS_EXTRA)] && $::env(LACQUER_CTS_ARGS_EXTRA) ne ""} {
    lappend ::env(CTS_ARGS) {*}$::env(LACQUER_CTS_ARGS_EXTRA)
    puts "clock tree: trial options $::env(LACQUER_CTS_ARGS_EXTRA)"
}
