# lacquer_pmi implementation constraints (times in ps, capacitances in fF)

# The functional constraints with test_mode and scan_en left free, so that
# the flow also times and repairs the shift paths. Each mode is signed off
# with its own file.
set ::scan_inputs_free 1
source $::env(PROJECT_DIR)/constraints/func.sdc

# Test mode
# test_mode changes only between test sessions, with the clocks stopped, so
# its own transitions are left untimed. Both inputs of every gate and mux
# that it selects stay timed.
set_false_path -from [get_ports test_mode]

# Reset bypass
# With test_mode free, presetn also reaches apb_ready through the reset
# synchronizer's test bypass, where the reset bound less the port's 5 ns
# budget cannot be met. Shift mode holds the resets, and functional mode
# closes the bypass, so the flow bounds this path by the pclk period alone.
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn] -to [get_ports apb_ready]
