# Supplies of the cells added in this step
# Repair buffers are created after the power grid's global_connect, so they
# are joined to VDD and VSS here.
global_connect
