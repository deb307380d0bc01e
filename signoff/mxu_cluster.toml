include = "signoff/mxu_cluster.limits.toml"
design = "designs/mxu_cluster.json"

[files]
synth = "build/mxu_cluster/synth.v"
odb = "build/mxu_cluster/final.odb"
gds = "build/mxu_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mxu_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_cluster_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "mxu_tile"
lef = "build/mxu_tile/views/mxu_tile.lef"
gds = "build/mxu_tile/final.gds"
lib = { slow = "build/mxu_tile/views/mxu_tile_slow.lib", fast = "build/mxu_tile/views/mxu_tile_fast.lib" }
