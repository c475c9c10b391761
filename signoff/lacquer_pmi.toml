include = ["signoff/lacquer_pmi.limits.toml", "signoff/power_sources.toml", "signoff/crossings.toml", "signoff/structure.toml"]
design = "design.json"
patience = 4

# The sign-off layout is the sixth ECO round's (flow variant eco_clk), on
# the fifth round's routed database (eco_late), the fourth round's
# (eco_fix), the threshold-swap round's (eco_vt) and the ECO stage's (eco);
# the others are judged with -D variant=eco_late, eco_fix, eco_vt, eco or
# base, and the ECO rounds extract the routed database before them
# (-D stage=5_route)
[vars]
stage = "6_final"
variant = "eco_clk"

[files]
synth = "build/flow/results/asap7/lacquer_pmi/base/1_2_yosys.v"
odb = "build/flow/results/asap7/lacquer_pmi/$variant/$stage.odb"
gds = "build/flow/results/asap7/lacquer_pmi/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# Full load gives the activity for power and IR
[power]
workload = "test=workload"

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops at the floorplan and stitches the chains, with the AND of each chain's output and test_mode, after global placement"

# Scan ports in functional mode keep the shift budget, 40% of their clock each way, since the
# chains' first and last flops are timed in both modes
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
