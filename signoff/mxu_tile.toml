include = "signoff/mxu_tile.limits.toml"
design = "designs/mxu_tile.json"

[files]
synth = "build/mxu_tile/synth.v"
odb = "build/mxu_tile/final.odb"
gds = "build/mxu_tile/layout.gds"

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

# every tile port is registered on both sides; 60% of the period lies outside the tile
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into four chains after placement"

# the cluster is built on the tile's views as committed; they must equal the
# views that make views writes again from the tile's final database
[[rebuilt]]
committed = "views/mxu_tile/*.lef"
built = "build/mxu_tile/views/*.lef"

[[rebuilt]]
committed = "views/mxu_tile/*.lib"
built = "build/mxu_tile/views/*.lib"

[[rebuilt]]
committed = "views/mxu_tile/*.tcl"
built = "build/mxu_tile/views/*.tcl"
