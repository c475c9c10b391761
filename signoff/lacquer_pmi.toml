include = "signoff/lacquer_pmi.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/lacquer_pmi/base/1_2_yosys.v"
odb = "build/flow/results/asap7/lacquer_pmi/base/6_final.odb"
gds = "build/flow/results/asap7/lacquer_pmi/base/6_final.gds"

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
