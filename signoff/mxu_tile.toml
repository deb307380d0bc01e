include = "signoff/mxu_tile.limits.toml"
design = "designs/mxu_tile.json"

[files]
synth = "build/mxu_tile/synth.v"
odb = "build/mxu_tile/final.odb"
gds = "build/mxu_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mxu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_tile_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
