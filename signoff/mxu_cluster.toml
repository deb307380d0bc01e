include = "signoff/mxu_cluster.limits.toml"
design = "designs/mxu_cluster.json"
# the cluster is read flat with its four tiles, some four times the tile's work a check
patience = 4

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
lib = { slow = "build/mxu_tile/views/mxu_tile_slow.lib", typical = "build/mxu_tile/views/mxu_tile_typ.lib", fast = "build/mxu_tile/views/mxu_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into five chains after placement; the tiles bring sixteen more"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "outside reset pins, each synchronized on both edges into clk and reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "four-phase request from the register master"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata"]
reason = "held by the master from the rise of reg_req until reg_ack, and loaded on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.core_ack"]
reason = "acknowledge of the core back into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regport.u_core_rdata.q"]
reason = "read data held in clk until the request falls, and loaded in reg_clk on the synchronized acknowledge"

# scan ports carry no data in func mode, so they keep a nominal budget there; the shift mode holds them to the 4 ns of the specification
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# bump sites at 50 um in a checkerboard, one point on the M9 straps under each,
# as scripts/ir_maps.sh writes them from the cluster's database
[power]
sources.VDD = [["M9", 25.760, 25.760], ["M9", 125.760, 25.760], ["M9", 225.760, 25.760], ["M9", 325.760, 25.760], ["M9", 75.760, 75.760], ["M9", 175.760, 75.760], ["M9", 275.760, 75.760], ["M9", 375.760, 75.760], ["M9", 25.760, 125.760], ["M9", 125.760, 125.760], ["M9", 225.760, 125.760], ["M9", 325.760, 125.760], ["M9", 75.760, 175.760], ["M9", 175.760, 175.760], ["M9", 275.760, 175.760], ["M9", 375.760, 175.760], ["M9", 25.760, 225.760], ["M9", 125.760, 225.760], ["M9", 225.760, 225.760], ["M9", 325.760, 225.760], ["M9", 75.760, 275.760], ["M9", 175.760, 275.760], ["M9", 275.760, 275.760], ["M9", 375.760, 275.760]]
sources.VSS = [["M9", 72.160, 22.160], ["M9", 172.160, 22.160], ["M9", 272.160, 22.160], ["M9", 372.160, 22.160], ["M9", 22.160, 72.160], ["M9", 122.160, 72.160], ["M9", 222.160, 72.160], ["M9", 322.160, 72.160], ["M9", 72.160, 122.160], ["M9", 172.160, 122.160], ["M9", 272.160, 122.160], ["M9", 372.160, 122.160], ["M9", 22.160, 172.160], ["M9", 122.160, 172.160], ["M9", 222.160, 172.160], ["M9", 322.160, 172.160], ["M9", 72.160, 222.160], ["M9", 172.160, 222.160], ["M9", 272.160, 222.160], ["M9", 372.160, 222.160], ["M9", 22.160, 272.160], ["M9", 122.160, 272.160], ["M9", 222.160, 272.160], ["M9", 322.160, 272.160]]
