# lacquer_pmi implementation constraints (times in ps, capacitances in fF)

# The functional constraints with test_mode and scan_en left free, so that
# the flow also times and repairs the shift paths. Each mode is signed off
# with its own file.
set ::scan_inputs_free 1
source $::env(PROJECT_DIR)/constraints/func.sdc
