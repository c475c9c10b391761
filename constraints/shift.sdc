# lacquer_pmi scan shift mode (times in ps, capacitances in fF)

# Clocks
# Both clocks come from the tester at 100 MHz.
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test inputs
# test_mode is held high in every test mode
set_case_analysis 1 [get_ports test_mode]
# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]
# The tester holds rst_n inactive while the chains shift
set_case_analysis 1 [get_ports rst_n]
# The tester holds presetn inactive while the chains shift
set_case_analysis 1 [get_ports presetn]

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
set port_budget [expr {0.4 * $shift_period}]

# Ports on clk
set clk_inputs [get_ports {est_valid est_data[*] est_last rpt_ready rst_n}]
set clk_outputs [get_ports {est_ready rpt_valid rpt_data[*] rpt_last}]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend clk_inputs [get_ports "scan_in\[$chain\]"]
    lappend clk_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_edge -max $port_budget $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set_output_delay {*}$clk_edge -max $port_budget $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs

# Ports on pclk
set pclk_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*] presetn scan_in[16]}]
set pclk_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr apb_irq scan_out[16]}]
set_input_delay {*}$pclk_edge -max $port_budget $pclk_inputs
set_input_delay {*}$pclk_edge -min 0 $pclk_inputs
set_output_delay {*}$pclk_edge -max $port_budget $pclk_outputs
set_output_delay {*}$pclk_edge -min 0 $pclk_outputs

# Test inputs, timed from clk as in functional mode
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$clk_edge -max $port_budget $test_inputs
set_input_delay {*}$clk_edge -min 0 $test_inputs

# Crossings between clk and pclk
# Chains stay within one domain, so only the functional crossings join the
# clocks. Each enters a two-flop synchronizer or is held stable behind one,
# so we keep the functional mode's bound of one clk period and drop the
# hold check.
set crossing_bound 1111.1
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
