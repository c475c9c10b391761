# lacquer_pmi functional mode (times in ps, capacitances in fF)

# Clocks
set clk_period 1111.1
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test inputs
# The implementation flow sets ::scan_inputs_free and leaves both inputs
# free, so that it also times and repairs the shift paths.
if {![info exists ::scan_inputs_free]} {
    # test_mode is held low in functional operation
    set_case_analysis 0 [get_ports test_mode]
    # scan_en is held low outside shift
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
# The SRAM views are typical only, so their delays carry 10% either way
# and their setup and hold times grow by 10%.
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# Estimate stream, north edge
set est_inputs [get_ports {est_valid est_data[*] est_last}]
set_input_delay {*}$clk_edge -max 450 $est_inputs
set_input_delay {*}$clk_edge -min 0 $est_inputs
set_output_delay {*}$clk_edge -max 450 [get_ports est_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports est_ready]

# Report stream, south edge
set rpt_outputs [get_ports {rpt_valid rpt_data[*] rpt_last}]
set_input_delay {*}$clk_edge -max 400 [get_ports rpt_ready]
set_input_delay {*}$clk_edge -min 0 [get_ports rpt_ready]
set_output_delay {*}$clk_edge -max 400 $rpt_outputs
set_output_delay {*}$clk_edge -min 0 $rpt_outputs

# APB, west edge
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr apb_irq}]
set_input_delay {*}$pclk_edge -max 5000 $apb_inputs
set_input_delay {*}$pclk_edge -min 0 $apb_inputs
set_output_delay {*}$pclk_edge -max 5000 $apb_outputs
set_output_delay {*}$pclk_edge -min 0 $apb_outputs

# Scan, west edge
# Chains 0 to 15 run on clk and chain 16 on pclk. Test ports get 40% of
# their clock's period, as in shift.
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$clk_edge -max [expr {0.4 * $clk_period}] $clk_scan_inputs
set_input_delay {*}$clk_edge -min 0 $clk_scan_inputs
set_output_delay {*}$clk_edge -max [expr {0.4 * $clk_period}] $clk_scan_outputs
set_output_delay {*}$clk_edge -min 0 $clk_scan_outputs
set_input_delay {*}$pclk_edge -max [expr {0.4 * $pclk_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$pclk_edge -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$pclk_edge -max [expr {0.4 * $pclk_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$pclk_edge -min 0 [get_ports {scan_out[16]}]
# test_mode and scan_en reach both domains. Timed from clk, their paths into
# pclk fall under the crossing bound, which they meet with the shorter budget.
set_input_delay {*}$clk_edge -max [expr {0.4 * $clk_period}] $test_inputs
set_input_delay {*}$clk_edge -min 0 $test_inputs

# Resets
set_input_delay {*}$clk_edge 0 [get_ports rst_n]
set_input_delay {*}$pclk_edge 0 [get_ports presetn]
# rst_n and presetn are asserted asynchronously and released through a
# reset synchronizer, so only the wire to the synchronizer is bounded, to one
# clk period, and it has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# The clocks are asynchronous. Every crossing enters a two-flop synchronizer
# or is held stable behind one, so we bound its delay to one clk period and
# drop its hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
