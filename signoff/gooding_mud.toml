include = "signoff/gooding_mud.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/gooding_mud/base/1_2_yosys.v"
odb = "build/flow/results/asap7/gooding_mud/base/6_final.odb"
gds = "build/flow/results/asap7/gooding_mud/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]
