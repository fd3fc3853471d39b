include = "signoff/dmd_engine.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/dmd_engine/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dmd_engine/base/6_final.odb"
gds = "build/flow/results/asap7/dmd_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]
