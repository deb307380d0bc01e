include = "signoff/mxu_cluster.limits.toml"
design = "designs/mxu_cluster.json"
# the cluster is read flat with its four tiles, some four times the tile's work a check
patience = 4

[files]
synth = "build/mxu_cluster/synth.v"
odb = "build/mxu_cluster/final.odb"
gds = "build/mxu_cluster/layout.gds"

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
lef = "views/mxu_tile/mxu_tile.lef"
gds = "build/mxu_tile/layout.gds"
lib = { slow = "views/mxu_tile/mxu_tile_slow.lib", typical = "views/mxu_tile/mxu_tile_typ.lib", fast = "views/mxu_tile/mxu_tile_fast.lib" }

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

# bump pads of 25 um at 50 um pitch, VDD and VSS in a checkerboard, each fed
# onto the M9 straps of its own net under it; written by scripts/bump_sources.tcl
[power]
sources.VDD = [["M9", 44.560, 11.460], ["M9", 44.560, 13.960], ["M9", 44.560, 16.460], ["M9", 44.560, 18.960], ["M9", 44.560, 21.460], ["M9", 44.560, 23.960], ["M9", 44.560, 26.460], ["M9", 44.560, 28.960], ["M9", 44.560, 31.460], ["M9", 44.560, 33.960], ["M9", 51.760, 11.460], ["M9", 51.760, 13.960], ["M9", 51.760, 16.460], ["M9", 51.760, 18.960], ["M9", 51.760, 21.460], ["M9", 51.760, 23.960], ["M9", 51.760, 26.460], ["M9", 51.760, 28.960], ["M9", 51.760, 31.460], ["M9", 51.760, 33.960], ["M9", 58.960, 11.460], ["M9", 58.960, 13.960], ["M9", 58.960, 16.460], ["M9", 58.960, 18.960], ["M9", 58.960, 21.460], ["M9", 58.960, 23.960], ["M9", 58.960, 26.460], ["M9", 58.960, 28.960], ["M9", 58.960, 31.460], ["M9", 58.960, 33.960], ["M9", 145.360, 11.460], ["M9", 145.360, 13.960], ["M9", 145.360, 16.460], ["M9", 145.360, 18.960], ["M9", 145.360, 21.460], ["M9", 145.360, 23.960], ["M9", 145.360, 26.460], ["M9", 145.360, 28.960], ["M9", 145.360, 31.460], ["M9", 145.360, 33.960], ["M9", 152.560, 11.460], ["M9", 152.560, 13.960], ["M9", 152.560, 16.460], ["M9", 152.560, 18.960], ["M9", 152.560, 21.460], ["M9", 152.560, 23.960], ["M9", 152.560, 26.460], ["M9", 152.560, 28.960], ["M9", 152.560, 31.460], ["M9", 152.560, 33.960], ["M9", 159.760, 11.460], ["M9", 159.760, 13.960], ["M9", 159.760, 16.460], ["M9", 159.760, 18.960], ["M9", 159.760, 21.460], ["M9", 159.760, 23.960], ["M9", 159.760, 26.460], ["M9", 159.760, 28.960], ["M9", 159.760, 31.460], ["M9", 159.760, 33.960], ["M9", 246.160, 11.460], ["M9", 246.160, 13.960], ["M9", 246.160, 16.460], ["M9", 246.160, 18.960], ["M9", 246.160, 21.460], ["M9", 246.160, 23.960], ["M9", 246.160, 26.460], ["M9", 246.160, 28.960], ["M9", 246.160, 31.460], ["M9", 246.160, 33.960], ["M9", 253.360, 11.460], ["M9", 253.360, 13.960], ["M9", 253.360, 16.460], ["M9", 253.360, 18.960], ["M9", 253.360, 21.460], ["M9", 253.360, 23.960], ["M9", 253.360, 26.460], ["M9", 253.360, 28.960], ["M9", 253.360, 31.460], ["M9", 253.360, 33.960], ["M9", 260.560, 11.460], ["M9", 260.560, 13.960], ["M9", 260.560, 16.460], ["M9", 260.560, 18.960], ["M9", 260.560, 21.460], ["M9", 260.560, 23.960], ["M9", 260.560, 26.460], ["M9", 260.560, 28.960], ["M9", 260.560, 31.460], ["M9", 260.560, 33.960], ["M9", 346.960, 11.460], ["M9", 346.960, 13.960], ["M9", 346.960, 16.460], ["M9", 346.960, 18.960], ["M9", 346.960, 21.460], ["M9", 346.960, 23.960], ["M9", 346.960, 26.460], ["M9", 346.960, 28.960], ["M9", 346.960, 31.460], ["M9", 346.960, 33.960], ["M9", 354.160, 11.460], ["M9", 354.160, 13.960], ["M9", 354.160, 16.460], ["M9", 354.160, 18.960], ["M9", 354.160, 21.460], ["M9", 354.160, 23.960], ["M9", 354.160, 26.460], ["M9", 354.160, 28.960], ["M9", 354.160, 31.460], ["M9", 354.160, 33.960], ["M9", 361.360, 11.460], ["M9", 361.360, 13.960], ["M9", 361.360, 16.460], ["M9", 361.360, 18.960], ["M9", 361.360, 21.460], ["M9", 361.360, 23.960], ["M9", 361.360, 26.460], ["M9", 361.360, 28.960], ["M9", 361.360, 31.460], ["M9", 361.360, 33.960], ["M9", 94.960, 61.460], ["M9", 94.960, 63.960], ["M9", 94.960, 66.460], ["M9", 94.960, 68.960], ["M9", 94.960, 71.460], ["M9", 94.960, 73.960], ["M9", 94.960, 76.460], ["M9", 94.960, 78.960], ["M9", 94.960, 81.460], ["M9", 94.960, 83.960], ["M9", 102.160, 61.460], ["M9", 102.160, 63.960], ["M9", 102.160, 66.460], ["M9", 102.160, 68.960], ["M9", 102.160, 71.460], ["M9", 102.160, 73.960], ["M9", 102.160, 76.460], ["M9", 102.160, 78.960], ["M9", 102.160, 81.460], ["M9", 102.160, 83.960], ["M9", 109.360, 61.460], ["M9", 109.360, 63.960], ["M9", 109.360, 66.460], ["M9", 109.360, 68.960], ["M9", 109.360, 71.460], ["M9", 109.360, 73.960], ["M9", 109.360, 76.460], ["M9", 109.360, 78.960], ["M9", 109.360, 81.460], ["M9", 109.360, 83.960], ["M9", 195.760, 61.460], ["M9", 195.760, 63.960], ["M9", 195.760, 66.460], ["M9", 195.760, 68.960], ["M9", 195.760, 71.460], ["M9", 195.760, 73.960], ["M9", 195.760, 76.460], ["M9", 195.760, 78.960], ["M9", 195.760, 81.460], ["M9", 195.760, 83.960], ["M9", 202.960, 61.460], ["M9", 202.960, 63.960], ["M9", 202.960, 66.460], ["M9", 202.960, 68.960], ["M9", 202.960, 71.460], ["M9", 202.960, 73.960], ["M9", 202.960, 76.460], ["M9", 202.960, 78.960], ["M9", 202.960, 81.460], ["M9", 202.960, 83.960], ["M9", 210.160, 61.460], ["M9", 210.160, 63.960], ["M9", 210.160, 66.460], ["M9", 210.160, 68.960], ["M9", 210.160, 71.460], ["M9", 210.160, 73.960], ["M9", 210.160, 76.460], ["M9", 210.160, 78.960], ["M9", 210.160, 81.460], ["M9", 210.160, 83.960], ["M9", 296.560, 61.460], ["M9", 296.560, 63.960], ["M9", 296.560, 66.460], ["M9", 296.560, 68.960], ["M9", 296.560, 71.460], ["M9", 296.560, 73.960], ["M9", 296.560, 76.460], ["M9", 296.560, 78.960], ["M9", 296.560, 81.460], ["M9", 296.560, 83.960], ["M9", 303.760, 61.460], ["M9", 303.760, 63.960], ["M9", 303.760, 66.460], ["M9", 303.760, 68.960], ["M9", 303.760, 71.460], ["M9", 303.760, 73.960], ["M9", 303.760, 76.460], ["M9", 303.760, 78.960], ["M9", 303.760, 81.460], ["M9", 303.760, 83.960], ["M9", 310.960, 61.460], ["M9", 310.960, 63.960], ["M9", 310.960, 66.460], ["M9", 310.960, 68.960], ["M9", 310.960, 71.460], ["M9", 310.960, 73.960], ["M9", 310.960, 76.460], ["M9", 310.960, 78.960], ["M9", 310.960, 81.460], ["M9", 310.960, 83.960], ["M9", 397.360, 61.460], ["M9", 397.360, 63.960], ["M9", 397.360, 66.460], ["M9", 397.360, 68.960], ["M9", 397.360, 71.460], ["M9", 397.360, 73.960], ["M9", 397.360, 76.460], ["M9", 397.360, 78.960], ["M9", 397.360, 81.460], ["M9", 397.360, 83.960], ["M9", 44.560, 111.460], ["M9", 44.560, 113.960], ["M9", 44.560, 116.460], ["M9", 44.560, 118.960], ["M9", 44.560, 121.460], ["M9", 44.560, 123.960], ["M9", 44.560, 126.460], ["M9", 44.560, 128.960], ["M9", 44.560, 131.460], ["M9", 44.560, 133.960], ["M9", 51.760, 111.460], ["M9", 51.760, 113.960], ["M9", 51.760, 116.460], ["M9", 51.760, 118.960], ["M9", 51.760, 121.460], ["M9", 51.760, 123.960], ["M9", 51.760, 126.460], ["M9", 51.760, 128.960], ["M9", 51.760, 131.460], ["M9", 51.760, 133.960], ["M9", 58.960, 111.460], ["M9", 58.960, 113.960], ["M9", 58.960, 116.460], ["M9", 58.960, 118.960], ["M9", 58.960, 121.460], ["M9", 58.960, 123.960], ["M9", 58.960, 126.460], ["M9", 58.960, 128.960], ["M9", 58.960, 131.460], ["M9", 58.960, 133.960], ["M9", 145.360, 111.460], ["M9", 145.360, 113.960], ["M9", 145.360, 116.460], ["M9", 145.360, 118.960], ["M9", 145.360, 121.460], ["M9", 145.360, 123.960], ["M9", 145.360, 126.460], ["M9", 145.360, 128.960], ["M9", 145.360, 131.460], ["M9", 145.360, 133.960], ["M9", 152.560, 111.460], ["M9", 152.560, 113.960], ["M9", 152.560, 116.460], ["M9", 152.560, 118.960], ["M9", 152.560, 121.460], ["M9", 152.560, 123.960], ["M9", 152.560, 126.460], ["M9", 152.560, 128.960], ["M9", 152.560, 131.460], ["M9", 152.560, 133.960], ["M9", 159.760, 111.460], ["M9", 159.760, 113.960], ["M9", 159.760, 116.460], ["M9", 159.760, 118.960], ["M9", 159.760, 121.460], ["M9", 159.760, 123.960], ["M9", 159.760, 126.460], ["M9", 159.760, 128.960], ["M9", 159.760, 131.460], ["M9", 159.760, 133.960], ["M9", 246.160, 111.460], ["M9", 246.160, 113.960], ["M9", 246.160, 116.460], ["M9", 246.160, 118.960], ["M9", 246.160, 121.460], ["M9", 246.160, 123.960], ["M9", 246.160, 126.460], ["M9", 246.160, 128.960], ["M9", 246.160, 131.460], ["M9", 246.160, 133.960], ["M9", 253.360, 111.460], ["M9", 253.360, 113.960], ["M9", 253.360, 116.460], ["M9", 253.360, 118.960], ["M9", 253.360, 121.460], ["M9", 253.360, 123.960], ["M9", 253.360, 126.460], ["M9", 253.360, 128.960], ["M9", 253.360, 131.460], ["M9", 253.360, 133.960], ["M9", 260.560, 111.460], ["M9", 260.560, 113.960], ["M9", 260.560, 116.460], ["M9", 260.560, 118.960], ["M9", 260.560, 121.460], ["M9", 260.560, 123.960], ["M9", 260.560, 126.460], ["M9", 260.560, 128.960], ["M9", 260.560, 131.460], ["M9", 260.560, 133.960], ["M9", 346.960, 111.460], ["M9", 346.960, 113.960], ["M9", 346.960, 116.460], ["M9", 346.960, 118.960], ["M9", 346.960, 121.460], ["M9", 346.960, 123.960], ["M9", 346.960, 126.460], ["M9", 346.960, 128.960], ["M9", 346.960, 131.460], ["M9", 346.960, 133.960], ["M9", 354.160, 111.460], ["M9", 354.160, 113.960], ["M9", 354.160, 116.460], ["M9", 354.160, 118.960], ["M9", 354.160, 121.460], ["M9", 354.160, 123.960], ["M9", 354.160, 126.460], ["M9", 354.160, 128.960], ["M9", 354.160, 131.460], ["M9", 354.160, 133.960], ["M9", 361.360, 111.460], ["M9", 361.360, 113.960], ["M9", 361.360, 116.460], ["M9", 361.360, 118.960], ["M9", 361.360, 121.460], ["M9", 361.360, 123.960], ["M9", 361.360, 126.460], ["M9", 361.360, 128.960], ["M9", 361.360, 131.460], ["M9", 361.360, 133.960], ["M9", 94.960, 161.460], ["M9", 94.960, 163.960], ["M9", 94.960, 166.460], ["M9", 94.960, 168.960], ["M9", 94.960, 171.460], ["M9", 94.960, 173.960], ["M9", 94.960, 176.460], ["M9", 94.960, 178.960], ["M9", 94.960, 181.460], ["M9", 94.960, 183.960], ["M9", 102.160, 161.460], ["M9", 102.160, 163.960], ["M9", 102.160, 166.460], ["M9", 102.160, 168.960], ["M9", 102.160, 171.460], ["M9", 102.160, 173.960], ["M9", 102.160, 176.460], ["M9", 102.160, 178.960], ["M9", 102.160, 181.460], ["M9", 102.160, 183.960], ["M9", 109.360, 161.460], ["M9", 109.360, 163.960], ["M9", 109.360, 166.460], ["M9", 109.360, 168.960], ["M9", 109.360, 171.460], ["M9", 109.360, 173.960], ["M9", 109.360, 176.460], ["M9", 109.360, 178.960], ["M9", 109.360, 181.460], ["M9", 109.360, 183.960], ["M9", 195.760, 161.460], ["M9", 195.760, 163.960], ["M9", 195.760, 166.460], ["M9", 195.760, 168.960], ["M9", 195.760, 171.460], ["M9", 195.760, 173.960], ["M9", 195.760, 176.460], ["M9", 195.760, 178.960], ["M9", 195.760, 181.460], ["M9", 195.760, 183.960], ["M9", 202.960, 161.460], ["M9", 202.960, 163.960], ["M9", 202.960, 166.460], ["M9", 202.960, 168.960], ["M9", 202.960, 171.460], ["M9", 202.960, 173.960], ["M9", 202.960, 176.460], ["M9", 202.960, 178.960], ["M9", 202.960, 181.460], ["M9", 202.960, 183.960], ["M9", 210.160, 161.460], ["M9", 210.160, 163.960], ["M9", 210.160, 166.460], ["M9", 210.160, 168.960], ["M9", 210.160, 171.460], ["M9", 210.160, 173.960], ["M9", 210.160, 176.460], ["M9", 210.160, 178.960], ["M9", 210.160, 181.460], ["M9", 210.160, 183.960], ["M9", 296.560, 161.460], ["M9", 296.560, 163.960], ["M9", 296.560, 166.460], ["M9", 296.560, 168.960], ["M9", 296.560, 171.460], ["M9", 296.560, 173.960], ["M9", 296.560, 176.460], ["M9", 296.560, 178.960], ["M9", 296.560, 181.460], ["M9", 296.560, 183.960], ["M9", 303.760, 161.460], ["M9", 303.760, 163.960], ["M9", 303.760, 166.460], ["M9", 303.760, 168.960], ["M9", 303.760, 171.460], ["M9", 303.760, 173.960], ["M9", 303.760, 176.460], ["M9", 303.760, 178.960], ["M9", 303.760, 181.460], ["M9", 303.760, 183.960], ["M9", 310.960, 161.460], ["M9", 310.960, 163.960], ["M9", 310.960, 166.460], ["M9", 310.960, 168.960], ["M9", 310.960, 171.460], ["M9", 310.960, 173.960], ["M9", 310.960, 176.460], ["M9", 310.960, 178.960], ["M9", 310.960, 181.460], ["M9", 310.960, 183.960], ["M9", 397.360, 161.460], ["M9", 397.360, 163.960], ["M9", 397.360, 166.460], ["M9", 397.360, 168.960], ["M9", 397.360, 171.460], ["M9", 397.360, 173.960], ["M9", 397.360, 176.460], ["M9", 397.360, 178.960], ["M9", 397.360, 181.460], ["M9", 397.360, 183.960], ["M9", 44.560, 211.460], ["M9", 44.560, 213.960], ["M9", 44.560, 216.460], ["M9", 44.560, 218.960], ["M9", 44.560, 221.460], ["M9", 44.560, 223.960], ["M9", 44.560, 226.460], ["M9", 44.560, 228.960], ["M9", 44.560, 231.460], ["M9", 44.560, 233.960], ["M9", 51.760, 211.460], ["M9", 51.760, 213.960], ["M9", 51.760, 216.460], ["M9", 51.760, 218.960], ["M9", 51.760, 221.460], ["M9", 51.760, 223.960], ["M9", 51.760, 226.460], ["M9", 51.760, 228.960], ["M9", 51.760, 231.460], ["M9", 51.760, 233.960], ["M9", 58.960, 211.460], ["M9", 58.960, 213.960], ["M9", 58.960, 216.460], ["M9", 58.960, 218.960], ["M9", 58.960, 221.460], ["M9", 58.960, 223.960], ["M9", 58.960, 226.460], ["M9", 58.960, 228.960], ["M9", 58.960, 231.460], ["M9", 58.960, 233.960], ["M9", 145.360, 211.460], ["M9", 145.360, 213.960], ["M9", 145.360, 216.460], ["M9", 145.360, 218.960], ["M9", 145.360, 221.460], ["M9", 145.360, 223.960], ["M9", 145.360, 226.460], ["M9", 145.360, 228.960], ["M9", 145.360, 231.460], ["M9", 145.360, 233.960], ["M9", 152.560, 211.460], ["M9", 152.560, 213.960], ["M9", 152.560, 216.460], ["M9", 152.560, 218.960], ["M9", 152.560, 221.460], ["M9", 152.560, 223.960], ["M9", 152.560, 226.460], ["M9", 152.560, 228.960], ["M9", 152.560, 231.460], ["M9", 152.560, 233.960], ["M9", 159.760, 211.460], ["M9", 159.760, 213.960], ["M9", 159.760, 216.460], ["M9", 159.760, 218.960], ["M9", 159.760, 221.460], ["M9", 159.760, 223.960], ["M9", 159.760, 226.460], ["M9", 159.760, 228.960], ["M9", 159.760, 231.460], ["M9", 159.760, 233.960], ["M9", 246.160, 211.460], ["M9", 246.160, 213.960], ["M9", 246.160, 216.460], ["M9", 246.160, 218.960], ["M9", 246.160, 221.460], ["M9", 246.160, 223.960], ["M9", 246.160, 226.460], ["M9", 246.160, 228.960], ["M9", 246.160, 231.460], ["M9", 246.160, 233.960], ["M9", 253.360, 211.460], ["M9", 253.360, 213.960], ["M9", 253.360, 216.460], ["M9", 253.360, 218.960], ["M9", 253.360, 221.460], ["M9", 253.360, 223.960], ["M9", 253.360, 226.460], ["M9", 253.360, 228.960], ["M9", 253.360, 231.460], ["M9", 253.360, 233.960], ["M9", 260.560, 211.460], ["M9", 260.560, 213.960], ["M9", 260.560, 216.460], ["M9", 260.560, 218.960], ["M9", 260.560, 221.460], ["M9", 260.560, 223.960], ["M9", 260.560, 226.460], ["M9", 260.560, 228.960], ["M9", 260.560, 231.460], ["M9", 260.560, 233.960], ["M9", 346.960, 211.460], ["M9", 346.960, 213.960], ["M9", 346.960, 216.460], ["M9", 346.960, 218.960], ["M9", 346.960, 221.460], ["M9", 346.960, 223.960], ["M9", 346.960, 226.460], ["M9", 346.960, 228.960], ["M9", 346.960, 231.460], ["M9", 346.960, 233.960], ["M9", 354.160, 211.460], ["M9", 354.160, 213.960], ["M9", 354.160, 216.460], ["M9", 354.160, 218.960], ["M9", 354.160, 221.460], ["M9", 354.160, 223.960], ["M9", 354.160, 226.460], ["M9", 354.160, 228.960], ["M9", 354.160, 231.460], ["M9", 354.160, 233.960], ["M9", 361.360, 211.460], ["M9", 361.360, 213.960], ["M9", 361.360, 216.460], ["M9", 361.360, 218.960], ["M9", 361.360, 221.460], ["M9", 361.360, 223.960], ["M9", 361.360, 226.460], ["M9", 361.360, 228.960], ["M9", 361.360, 231.460], ["M9", 361.360, 233.960], ["M9", 94.960, 261.460], ["M9", 94.960, 263.960], ["M9", 94.960, 266.460], ["M9", 94.960, 268.960], ["M9", 94.960, 271.460], ["M9", 94.960, 273.960], ["M9", 94.960, 276.460], ["M9", 94.960, 278.960], ["M9", 94.960, 281.460], ["M9", 94.960, 283.960], ["M9", 102.160, 261.460], ["M9", 102.160, 263.960], ["M9", 102.160, 266.460], ["M9", 102.160, 268.960], ["M9", 102.160, 271.460], ["M9", 102.160, 273.960], ["M9", 102.160, 276.460], ["M9", 102.160, 278.960], ["M9", 102.160, 281.460], ["M9", 102.160, 283.960], ["M9", 109.360, 261.460], ["M9", 109.360, 263.960], ["M9", 109.360, 266.460], ["M9", 109.360, 268.960], ["M9", 109.360, 271.460], ["M9", 109.360, 273.960], ["M9", 109.360, 276.460], ["M9", 109.360, 278.960], ["M9", 109.360, 281.460], ["M9", 109.360, 283.960], ["M9", 195.760, 261.460], ["M9", 195.760, 263.960], ["M9", 195.760, 266.460], ["M9", 195.760, 268.960], ["M9", 195.760, 271.460], ["M9", 195.760, 273.960], ["M9", 195.760, 276.460], ["M9", 195.760, 278.960], ["M9", 195.760, 281.460], ["M9", 195.760, 283.960], ["M9", 202.960, 261.460], ["M9", 202.960, 263.960], ["M9", 202.960, 266.460], ["M9", 202.960, 268.960], ["M9", 202.960, 271.460], ["M9", 202.960, 273.960], ["M9", 202.960, 276.460], ["M9", 202.960, 278.960], ["M9", 202.960, 281.460], ["M9", 202.960, 283.960], ["M9", 210.160, 261.460], ["M9", 210.160, 263.960], ["M9", 210.160, 266.460], ["M9", 210.160, 268.960], ["M9", 210.160, 271.460], ["M9", 210.160, 273.960], ["M9", 210.160, 276.460], ["M9", 210.160, 278.960], ["M9", 210.160, 281.460], ["M9", 210.160, 283.960], ["M9", 296.560, 261.460], ["M9", 296.560, 263.960], ["M9", 296.560, 266.460], ["M9", 296.560, 268.960], ["M9", 296.560, 271.460], ["M9", 296.560, 273.960], ["M9", 296.560, 276.460], ["M9", 296.560, 278.960], ["M9", 296.560, 281.460], ["M9", 296.560, 283.960], ["M9", 303.760, 261.460], ["M9", 303.760, 263.960], ["M9", 303.760, 266.460], ["M9", 303.760, 268.960], ["M9", 303.760, 271.460], ["M9", 303.760, 273.960], ["M9", 303.760, 276.460], ["M9", 303.760, 278.960], ["M9", 303.760, 281.460], ["M9", 303.760, 283.960], ["M9", 310.960, 261.460], ["M9", 310.960, 263.960], ["M9", 310.960, 266.460], ["M9", 310.960, 268.960], ["M9", 310.960, 271.460], ["M9", 310.960, 273.960], ["M9", 310.960, 276.460], ["M9", 310.960, 278.960], ["M9", 310.960, 281.460], ["M9", 310.960, 283.960], ["M9", 397.360, 261.460], ["M9", 397.360, 263.960], ["M9", 397.360, 266.460], ["M9", 397.360, 268.960], ["M9", 397.360, 271.460], ["M9", 397.360, 273.960], ["M9", 397.360, 276.460], ["M9", 397.360, 278.960], ["M9", 397.360, 281.460], ["M9", 397.360, 283.960]]
sources.VSS = [["M9", 12.160, 11.460], ["M9", 12.160, 13.960], ["M9", 12.160, 16.460], ["M9", 12.160, 18.960], ["M9", 12.160, 21.460], ["M9", 12.160, 23.960], ["M9", 12.160, 26.460], ["M9", 12.160, 28.960], ["M9", 12.160, 31.460], ["M9", 12.160, 33.960], ["M9", 91.360, 11.460], ["M9", 91.360, 13.960], ["M9", 91.360, 16.460], ["M9", 91.360, 18.960], ["M9", 91.360, 21.460], ["M9", 91.360, 23.960], ["M9", 91.360, 26.460], ["M9", 91.360, 28.960], ["M9", 91.360, 31.460], ["M9", 91.360, 33.960], ["M9", 98.560, 11.460], ["M9", 98.560, 13.960], ["M9", 98.560, 16.460], ["M9", 98.560, 18.960], ["M9", 98.560, 21.460], ["M9", 98.560, 23.960], ["M9", 98.560, 26.460], ["M9", 98.560, 28.960], ["M9", 98.560, 31.460], ["M9", 98.560, 33.960], ["M9", 105.760, 11.460], ["M9", 105.760, 13.960], ["M9", 105.760, 16.460], ["M9", 105.760, 18.960], ["M9", 105.760, 21.460], ["M9", 105.760, 23.960], ["M9", 105.760, 26.460], ["M9", 105.760, 28.960], ["M9", 105.760, 31.460], ["M9", 105.760, 33.960], ["M9", 112.960, 11.460], ["M9", 112.960, 13.960], ["M9", 112.960, 16.460], ["M9", 112.960, 18.960], ["M9", 112.960, 21.460], ["M9", 112.960, 23.960], ["M9", 112.960, 26.460], ["M9", 112.960, 28.960], ["M9", 112.960, 31.460], ["M9", 112.960, 33.960], ["M9", 192.160, 11.460], ["M9", 192.160, 13.960], ["M9", 192.160, 16.460], ["M9", 192.160, 18.960], ["M9", 192.160, 21.460], ["M9", 192.160, 23.960], ["M9", 192.160, 26.460], ["M9", 192.160, 28.960], ["M9", 192.160, 31.460], ["M9", 192.160, 33.960], ["M9", 199.360, 11.460], ["M9", 199.360, 13.960], ["M9", 199.360, 16.460], ["M9", 199.360, 18.960], ["M9", 199.360, 21.460], ["M9", 199.360, 23.960], ["M9", 199.360, 26.460], ["M9", 199.360, 28.960], ["M9", 199.360, 31.460], ["M9", 199.360, 33.960], ["M9", 206.560, 11.460], ["M9", 206.560, 13.960], ["M9", 206.560, 16.460], ["M9", 206.560, 18.960], ["M9", 206.560, 21.460], ["M9", 206.560, 23.960], ["M9", 206.560, 26.460], ["M9", 206.560, 28.960], ["M9", 206.560, 31.460], ["M9", 206.560, 33.960], ["M9", 292.960, 11.460], ["M9", 292.960, 13.960], ["M9", 292.960, 16.460], ["M9", 292.960, 18.960], ["M9", 292.960, 21.460], ["M9", 292.960, 23.960], ["M9", 292.960, 26.460], ["M9", 292.960, 28.960], ["M9", 292.960, 31.460], ["M9", 292.960, 33.960], ["M9", 300.160, 11.460], ["M9", 300.160, 13.960], ["M9", 300.160, 16.460], ["M9", 300.160, 18.960], ["M9", 300.160, 21.460], ["M9", 300.160, 23.960], ["M9", 300.160, 26.460], ["M9", 300.160, 28.960], ["M9", 300.160, 31.460], ["M9", 300.160, 33.960], ["M9", 307.360, 11.460], ["M9", 307.360, 13.960], ["M9", 307.360, 16.460], ["M9", 307.360, 18.960], ["M9", 307.360, 21.460], ["M9", 307.360, 23.960], ["M9", 307.360, 26.460], ["M9", 307.360, 28.960], ["M9", 307.360, 31.460], ["M9", 307.360, 33.960], ["M9", 393.760, 11.460], ["M9", 393.760, 13.960], ["M9", 393.760, 16.460], ["M9", 393.760, 18.960], ["M9", 393.760, 21.460], ["M9", 393.760, 23.960], ["M9", 393.760, 26.460], ["M9", 393.760, 28.960], ["M9", 393.760, 31.460], ["M9", 393.760, 33.960], ["M9", 400.960, 11.460], ["M9", 400.960, 13.960], ["M9", 400.960, 16.460], ["M9", 400.960, 18.960], ["M9", 400.960, 21.460], ["M9", 400.960, 23.960], ["M9", 400.960, 26.460], ["M9", 400.960, 28.960], ["M9", 400.960, 31.460], ["M9", 400.960, 33.960], ["M9", 40.960, 61.460], ["M9", 40.960, 63.960], ["M9", 40.960, 66.460], ["M9", 40.960, 68.960], ["M9", 40.960, 71.460], ["M9", 40.960, 73.960], ["M9", 40.960, 76.460], ["M9", 40.960, 78.960], ["M9", 40.960, 81.460], ["M9", 40.960, 83.960], ["M9", 48.160, 61.460], ["M9", 48.160, 63.960], ["M9", 48.160, 66.460], ["M9", 48.160, 68.960], ["M9", 48.160, 71.460], ["M9", 48.160, 73.960], ["M9", 48.160, 76.460], ["M9", 48.160, 78.960], ["M9", 48.160, 81.460], ["M9", 48.160, 83.960], ["M9", 55.360, 61.460], ["M9", 55.360, 63.960], ["M9", 55.360, 66.460], ["M9", 55.360, 68.960], ["M9", 55.360, 71.460], ["M9", 55.360, 73.960], ["M9", 55.360, 76.460], ["M9", 55.360, 78.960], ["M9", 55.360, 81.460], ["M9", 55.360, 83.960], ["M9", 62.560, 61.460], ["M9", 62.560, 63.960], ["M9", 62.560, 66.460], ["M9", 62.560, 68.960], ["M9", 62.560, 71.460], ["M9", 62.560, 73.960], ["M9", 62.560, 76.460], ["M9", 62.560, 78.960], ["M9", 62.560, 81.460], ["M9", 62.560, 83.960], ["M9", 141.760, 61.460], ["M9", 141.760, 63.960], ["M9", 141.760, 66.460], ["M9", 141.760, 68.960], ["M9", 141.760, 71.460], ["M9", 141.760, 73.960], ["M9", 141.760, 76.460], ["M9", 141.760, 78.960], ["M9", 141.760, 81.460], ["M9", 141.760, 83.960], ["M9", 148.960, 61.460], ["M9", 148.960, 63.960], ["M9", 148.960, 66.460], ["M9", 148.960, 68.960], ["M9", 148.960, 71.460], ["M9", 148.960, 73.960], ["M9", 148.960, 76.460], ["M9", 148.960, 78.960], ["M9", 148.960, 81.460], ["M9", 148.960, 83.960], ["M9", 156.160, 61.460], ["M9", 156.160, 63.960], ["M9", 156.160, 66.460], ["M9", 156.160, 68.960], ["M9", 156.160, 71.460], ["M9", 156.160, 73.960], ["M9", 156.160, 76.460], ["M9", 156.160, 78.960], ["M9", 156.160, 81.460], ["M9", 156.160, 83.960], ["M9", 163.360, 61.460], ["M9", 163.360, 63.960], ["M9", 163.360, 66.460], ["M9", 163.360, 68.960], ["M9", 163.360, 71.460], ["M9", 163.360, 73.960], ["M9", 163.360, 76.460], ["M9", 163.360, 78.960], ["M9", 163.360, 81.460], ["M9", 163.360, 83.960], ["M9", 242.560, 61.460], ["M9", 242.560, 63.960], ["M9", 242.560, 66.460], ["M9", 242.560, 68.960], ["M9", 242.560, 71.460], ["M9", 242.560, 73.960], ["M9", 242.560, 76.460], ["M9", 242.560, 78.960], ["M9", 242.560, 81.460], ["M9", 242.560, 83.960], ["M9", 249.760, 61.460], ["M9", 249.760, 63.960], ["M9", 249.760, 66.460], ["M9", 249.760, 68.960], ["M9", 249.760, 71.460], ["M9", 249.760, 73.960], ["M9", 249.760, 76.460], ["M9", 249.760, 78.960], ["M9", 249.760, 81.460], ["M9", 249.760, 83.960], ["M9", 256.960, 61.460], ["M9", 256.960, 63.960], ["M9", 256.960, 66.460], ["M9", 256.960, 68.960], ["M9", 256.960, 71.460], ["M9", 256.960, 73.960], ["M9", 256.960, 76.460], ["M9", 256.960, 78.960], ["M9", 256.960, 81.460], ["M9", 256.960, 83.960], ["M9", 343.360, 61.460], ["M9", 343.360, 63.960], ["M9", 343.360, 66.460], ["M9", 343.360, 68.960], ["M9", 343.360, 71.460], ["M9", 343.360, 73.960], ["M9", 343.360, 76.460], ["M9", 343.360, 78.960], ["M9", 343.360, 81.460], ["M9", 343.360, 83.960], ["M9", 350.560, 61.460], ["M9", 350.560, 63.960], ["M9", 350.560, 66.460], ["M9", 350.560, 68.960], ["M9", 350.560, 71.460], ["M9", 350.560, 73.960], ["M9", 350.560, 76.460], ["M9", 350.560, 78.960], ["M9", 350.560, 81.460], ["M9", 350.560, 83.960], ["M9", 357.760, 61.460], ["M9", 357.760, 63.960], ["M9", 357.760, 66.460], ["M9", 357.760, 68.960], ["M9", 357.760, 71.460], ["M9", 357.760, 73.960], ["M9", 357.760, 76.460], ["M9", 357.760, 78.960], ["M9", 357.760, 81.460], ["M9", 357.760, 83.960], ["M9", 12.160, 111.460], ["M9", 12.160, 113.960], ["M9", 12.160, 116.460], ["M9", 12.160, 118.960], ["M9", 12.160, 121.460], ["M9", 12.160, 123.960], ["M9", 12.160, 126.460], ["M9", 12.160, 128.960], ["M9", 12.160, 131.460], ["M9", 12.160, 133.960], ["M9", 91.360, 111.460], ["M9", 91.360, 113.960], ["M9", 91.360, 116.460], ["M9", 91.360, 118.960], ["M9", 91.360, 121.460], ["M9", 91.360, 123.960], ["M9", 91.360, 126.460], ["M9", 91.360, 128.960], ["M9", 91.360, 131.460], ["M9", 91.360, 133.960], ["M9", 98.560, 111.460], ["M9", 98.560, 113.960], ["M9", 98.560, 116.460], ["M9", 98.560, 118.960], ["M9", 98.560, 121.460], ["M9", 98.560, 123.960], ["M9", 98.560, 126.460], ["M9", 98.560, 128.960], ["M9", 98.560, 131.460], ["M9", 98.560, 133.960], ["M9", 105.760, 111.460], ["M9", 105.760, 113.960], ["M9", 105.760, 116.460], ["M9", 105.760, 118.960], ["M9", 105.760, 121.460], ["M9", 105.760, 123.960], ["M9", 105.760, 126.460], ["M9", 105.760, 128.960], ["M9", 105.760, 131.460], ["M9", 105.760, 133.960], ["M9", 112.960, 111.460], ["M9", 112.960, 113.960], ["M9", 112.960, 116.460], ["M9", 112.960, 118.960], ["M9", 112.960, 121.460], ["M9", 112.960, 123.960], ["M9", 112.960, 126.460], ["M9", 112.960, 128.960], ["M9", 112.960, 131.460], ["M9", 112.960, 133.960], ["M9", 192.160, 111.460], ["M9", 192.160, 113.960], ["M9", 192.160, 116.460], ["M9", 192.160, 118.960], ["M9", 192.160, 121.460], ["M9", 192.160, 123.960], ["M9", 192.160, 126.460], ["M9", 192.160, 128.960], ["M9", 192.160, 131.460], ["M9", 192.160, 133.960], ["M9", 199.360, 111.460], ["M9", 199.360, 113.960], ["M9", 199.360, 116.460], ["M9", 199.360, 118.960], ["M9", 199.360, 121.460], ["M9", 199.360, 123.960], ["M9", 199.360, 126.460], ["M9", 199.360, 128.960], ["M9", 199.360, 131.460], ["M9", 199.360, 133.960], ["M9", 206.560, 111.460], ["M9", 206.560, 113.960], ["M9", 206.560, 116.460], ["M9", 206.560, 118.960], ["M9", 206.560, 121.460], ["M9", 206.560, 123.960], ["M9", 206.560, 126.460], ["M9", 206.560, 128.960], ["M9", 206.560, 131.460], ["M9", 206.560, 133.960], ["M9", 292.960, 111.460], ["M9", 292.960, 113.960], ["M9", 292.960, 116.460], ["M9", 292.960, 118.960], ["M9", 292.960, 121.460], ["M9", 292.960, 123.960], ["M9", 292.960, 126.460], ["M9", 292.960, 128.960], ["M9", 292.960, 131.460], ["M9", 292.960, 133.960], ["M9", 300.160, 111.460], ["M9", 300.160, 113.960], ["M9", 300.160, 116.460], ["M9", 300.160, 118.960], ["M9", 300.160, 121.460], ["M9", 300.160, 123.960], ["M9", 300.160, 126.460], ["M9", 300.160, 128.960], ["M9", 300.160, 131.460], ["M9", 300.160, 133.960], ["M9", 307.360, 111.460], ["M9", 307.360, 113.960], ["M9", 307.360, 116.460], ["M9", 307.360, 118.960], ["M9", 307.360, 121.460], ["M9", 307.360, 123.960], ["M9", 307.360, 126.460], ["M9", 307.360, 128.960], ["M9", 307.360, 131.460], ["M9", 307.360, 133.960], ["M9", 393.760, 111.460], ["M9", 393.760, 113.960], ["M9", 393.760, 116.460], ["M9", 393.760, 118.960], ["M9", 393.760, 121.460], ["M9", 393.760, 123.960], ["M9", 393.760, 126.460], ["M9", 393.760, 128.960], ["M9", 393.760, 131.460], ["M9", 393.760, 133.960], ["M9", 400.960, 111.460], ["M9", 400.960, 113.960], ["M9", 400.960, 116.460], ["M9", 400.960, 118.960], ["M9", 400.960, 121.460], ["M9", 400.960, 123.960], ["M9", 400.960, 126.460], ["M9", 400.960, 128.960], ["M9", 400.960, 131.460], ["M9", 400.960, 133.960], ["M9", 40.960, 161.460], ["M9", 40.960, 163.960], ["M9", 40.960, 166.460], ["M9", 40.960, 168.960], ["M9", 40.960, 171.460], ["M9", 40.960, 173.960], ["M9", 40.960, 176.460], ["M9", 40.960, 178.960], ["M9", 40.960, 181.460], ["M9", 40.960, 183.960], ["M9", 48.160, 161.460], ["M9", 48.160, 163.960], ["M9", 48.160, 166.460], ["M9", 48.160, 168.960], ["M9", 48.160, 171.460], ["M9", 48.160, 173.960], ["M9", 48.160, 176.460], ["M9", 48.160, 178.960], ["M9", 48.160, 181.460], ["M9", 48.160, 183.960], ["M9", 55.360, 161.460], ["M9", 55.360, 163.960], ["M9", 55.360, 166.460], ["M9", 55.360, 168.960], ["M9", 55.360, 171.460], ["M9", 55.360, 173.960], ["M9", 55.360, 176.460], ["M9", 55.360, 178.960], ["M9", 55.360, 181.460], ["M9", 55.360, 183.960], ["M9", 62.560, 161.460], ["M9", 62.560, 163.960], ["M9", 62.560, 166.460], ["M9", 62.560, 168.960], ["M9", 62.560, 171.460], ["M9", 62.560, 173.960], ["M9", 62.560, 176.460], ["M9", 62.560, 178.960], ["M9", 62.560, 181.460], ["M9", 62.560, 183.960], ["M9", 141.760, 161.460], ["M9", 141.760, 163.960], ["M9", 141.760, 166.460], ["M9", 141.760, 168.960], ["M9", 141.760, 171.460], ["M9", 141.760, 173.960], ["M9", 141.760, 176.460], ["M9", 141.760, 178.960], ["M9", 141.760, 181.460], ["M9", 141.760, 183.960], ["M9", 148.960, 161.460], ["M9", 148.960, 163.960], ["M9", 148.960, 166.460], ["M9", 148.960, 168.960], ["M9", 148.960, 171.460], ["M9", 148.960, 173.960], ["M9", 148.960, 176.460], ["M9", 148.960, 178.960], ["M9", 148.960, 181.460], ["M9", 148.960, 183.960], ["M9", 156.160, 161.460], ["M9", 156.160, 163.960], ["M9", 156.160, 166.460], ["M9", 156.160, 168.960], ["M9", 156.160, 171.460], ["M9", 156.160, 173.960], ["M9", 156.160, 176.460], ["M9", 156.160, 178.960], ["M9", 156.160, 181.460], ["M9", 156.160, 183.960], ["M9", 163.360, 161.460], ["M9", 163.360, 163.960], ["M9", 163.360, 166.460], ["M9", 163.360, 168.960], ["M9", 163.360, 171.460], ["M9", 163.360, 173.960], ["M9", 163.360, 176.460], ["M9", 163.360, 178.960], ["M9", 163.360, 181.460], ["M9", 163.360, 183.960], ["M9", 242.560, 161.460], ["M9", 242.560, 163.960], ["M9", 242.560, 166.460], ["M9", 242.560, 168.960], ["M9", 242.560, 171.460], ["M9", 242.560, 173.960], ["M9", 242.560, 176.460], ["M9", 242.560, 178.960], ["M9", 242.560, 181.460], ["M9", 242.560, 183.960], ["M9", 249.760, 161.460], ["M9", 249.760, 163.960], ["M9", 249.760, 166.460], ["M9", 249.760, 168.960], ["M9", 249.760, 171.460], ["M9", 249.760, 173.960], ["M9", 249.760, 176.460], ["M9", 249.760, 178.960], ["M9", 249.760, 181.460], ["M9", 249.760, 183.960], ["M9", 256.960, 161.460], ["M9", 256.960, 163.960], ["M9", 256.960, 166.460], ["M9", 256.960, 168.960], ["M9", 256.960, 171.460], ["M9", 256.960, 173.960], ["M9", 256.960, 176.460], ["M9", 256.960, 178.960], ["M9", 256.960, 181.460], ["M9", 256.960, 183.960], ["M9", 343.360, 161.460], ["M9", 343.360, 163.960], ["M9", 343.360, 166.460], ["M9", 343.360, 168.960], ["M9", 343.360, 171.460], ["M9", 343.360, 173.960], ["M9", 343.360, 176.460], ["M9", 343.360, 178.960], ["M9", 343.360, 181.460], ["M9", 343.360, 183.960], ["M9", 350.560, 161.460], ["M9", 350.560, 163.960], ["M9", 350.560, 166.460], ["M9", 350.560, 168.960], ["M9", 350.560, 171.460], ["M9", 350.560, 173.960], ["M9", 350.560, 176.460], ["M9", 350.560, 178.960], ["M9", 350.560, 181.460], ["M9", 350.560, 183.960], ["M9", 357.760, 161.460], ["M9", 357.760, 163.960], ["M9", 357.760, 166.460], ["M9", 357.760, 168.960], ["M9", 357.760, 171.460], ["M9", 357.760, 173.960], ["M9", 357.760, 176.460], ["M9", 357.760, 178.960], ["M9", 357.760, 181.460], ["M9", 357.760, 183.960], ["M9", 12.160, 211.460], ["M9", 12.160, 213.960], ["M9", 12.160, 216.460], ["M9", 12.160, 218.960], ["M9", 12.160, 221.460], ["M9", 12.160, 223.960], ["M9", 12.160, 226.460], ["M9", 12.160, 228.960], ["M9", 12.160, 231.460], ["M9", 12.160, 233.960], ["M9", 91.360, 211.460], ["M9", 91.360, 213.960], ["M9", 91.360, 216.460], ["M9", 91.360, 218.960], ["M9", 91.360, 221.460], ["M9", 91.360, 223.960], ["M9", 91.360, 226.460], ["M9", 91.360, 228.960], ["M9", 91.360, 231.460], ["M9", 91.360, 233.960], ["M9", 98.560, 211.460], ["M9", 98.560, 213.960], ["M9", 98.560, 216.460], ["M9", 98.560, 218.960], ["M9", 98.560, 221.460], ["M9", 98.560, 223.960], ["M9", 98.560, 226.460], ["M9", 98.560, 228.960], ["M9", 98.560, 231.460], ["M9", 98.560, 233.960], ["M9", 105.760, 211.460], ["M9", 105.760, 213.960], ["M9", 105.760, 216.460], ["M9", 105.760, 218.960], ["M9", 105.760, 221.460], ["M9", 105.760, 223.960], ["M9", 105.760, 226.460], ["M9", 105.760, 228.960], ["M9", 105.760, 231.460], ["M9", 105.760, 233.960], ["M9", 112.960, 211.460], ["M9", 112.960, 213.960], ["M9", 112.960, 216.460], ["M9", 112.960, 218.960], ["M9", 112.960, 221.460], ["M9", 112.960, 223.960], ["M9", 112.960, 226.460], ["M9", 112.960, 228.960], ["M9", 112.960, 231.460], ["M9", 112.960, 233.960], ["M9", 192.160, 211.460], ["M9", 192.160, 213.960], ["M9", 192.160, 216.460], ["M9", 192.160, 218.960], ["M9", 192.160, 221.460], ["M9", 192.160, 223.960], ["M9", 192.160, 226.460], ["M9", 192.160, 228.960], ["M9", 192.160, 231.460], ["M9", 192.160, 233.960], ["M9", 199.360, 211.460], ["M9", 199.360, 213.960], ["M9", 199.360, 216.460], ["M9", 199.360, 218.960], ["M9", 199.360, 221.460], ["M9", 199.360, 223.960], ["M9", 199.360, 226.460], ["M9", 199.360, 228.960], ["M9", 199.360, 231.460], ["M9", 199.360, 233.960], ["M9", 206.560, 211.460], ["M9", 206.560, 213.960], ["M9", 206.560, 216.460], ["M9", 206.560, 218.960], ["M9", 206.560, 221.460], ["M9", 206.560, 223.960], ["M9", 206.560, 226.460], ["M9", 206.560, 228.960], ["M9", 206.560, 231.460], ["M9", 206.560, 233.960], ["M9", 292.960, 211.460], ["M9", 292.960, 213.960], ["M9", 292.960, 216.460], ["M9", 292.960, 218.960], ["M9", 292.960, 221.460], ["M9", 292.960, 223.960], ["M9", 292.960, 226.460], ["M9", 292.960, 228.960], ["M9", 292.960, 231.460], ["M9", 292.960, 233.960], ["M9", 300.160, 211.460], ["M9", 300.160, 213.960], ["M9", 300.160, 216.460], ["M9", 300.160, 218.960], ["M9", 300.160, 221.460], ["M9", 300.160, 223.960], ["M9", 300.160, 226.460], ["M9", 300.160, 228.960], ["M9", 300.160, 231.460], ["M9", 300.160, 233.960], ["M9", 307.360, 211.460], ["M9", 307.360, 213.960], ["M9", 307.360, 216.460], ["M9", 307.360, 218.960], ["M9", 307.360, 221.460], ["M9", 307.360, 223.960], ["M9", 307.360, 226.460], ["M9", 307.360, 228.960], ["M9", 307.360, 231.460], ["M9", 307.360, 233.960], ["M9", 393.760, 211.460], ["M9", 393.760, 213.960], ["M9", 393.760, 216.460], ["M9", 393.760, 218.960], ["M9", 393.760, 221.460], ["M9", 393.760, 223.960], ["M9", 393.760, 226.460], ["M9", 393.760, 228.960], ["M9", 393.760, 231.460], ["M9", 393.760, 233.960], ["M9", 400.960, 211.460], ["M9", 400.960, 213.960], ["M9", 400.960, 216.460], ["M9", 400.960, 218.960], ["M9", 400.960, 221.460], ["M9", 400.960, 223.960], ["M9", 400.960, 226.460], ["M9", 400.960, 228.960], ["M9", 400.960, 231.460], ["M9", 400.960, 233.960], ["M9", 40.960, 261.460], ["M9", 40.960, 263.960], ["M9", 40.960, 266.460], ["M9", 40.960, 268.960], ["M9", 40.960, 271.460], ["M9", 40.960, 273.960], ["M9", 40.960, 276.460], ["M9", 40.960, 278.960], ["M9", 40.960, 281.460], ["M9", 40.960, 283.960], ["M9", 48.160, 261.460], ["M9", 48.160, 263.960], ["M9", 48.160, 266.460], ["M9", 48.160, 268.960], ["M9", 48.160, 271.460], ["M9", 48.160, 273.960], ["M9", 48.160, 276.460], ["M9", 48.160, 278.960], ["M9", 48.160, 281.460], ["M9", 48.160, 283.960], ["M9", 55.360, 261.460], ["M9", 55.360, 263.960], ["M9", 55.360, 266.460], ["M9", 55.360, 268.960], ["M9", 55.360, 271.460], ["M9", 55.360, 273.960], ["M9", 55.360, 276.460], ["M9", 55.360, 278.960], ["M9", 55.360, 281.460], ["M9", 55.360, 283.960], ["M9", 62.560, 261.460], ["M9", 62.560, 263.960], ["M9", 62.560, 266.460], ["M9", 62.560, 268.960], ["M9", 62.560, 271.460], ["M9", 62.560, 273.960], ["M9", 62.560, 276.460], ["M9", 62.560, 278.960], ["M9", 62.560, 281.460], ["M9", 62.560, 283.960], ["M9", 141.760, 261.460], ["M9", 141.760, 263.960], ["M9", 141.760, 266.460], ["M9", 141.760, 268.960], ["M9", 141.760, 271.460], ["M9", 141.760, 273.960], ["M9", 141.760, 276.460], ["M9", 141.760, 278.960], ["M9", 141.760, 281.460], ["M9", 141.760, 283.960], ["M9", 148.960, 261.460], ["M9", 148.960, 263.960], ["M9", 148.960, 266.460], ["M9", 148.960, 268.960], ["M9", 148.960, 271.460], ["M9", 148.960, 273.960], ["M9", 148.960, 276.460], ["M9", 148.960, 278.960], ["M9", 148.960, 281.460], ["M9", 148.960, 283.960], ["M9", 156.160, 261.460], ["M9", 156.160, 263.960], ["M9", 156.160, 266.460], ["M9", 156.160, 268.960], ["M9", 156.160, 271.460], ["M9", 156.160, 273.960], ["M9", 156.160, 276.460], ["M9", 156.160, 278.960], ["M9", 156.160, 281.460], ["M9", 156.160, 283.960], ["M9", 163.360, 261.460], ["M9", 163.360, 263.960], ["M9", 163.360, 266.460], ["M9", 163.360, 268.960], ["M9", 163.360, 271.460], ["M9", 163.360, 273.960], ["M9", 163.360, 276.460], ["M9", 163.360, 278.960], ["M9", 163.360, 281.460], ["M9", 163.360, 283.960], ["M9", 242.560, 261.460], ["M9", 242.560, 263.960], ["M9", 242.560, 266.460], ["M9", 242.560, 268.960], ["M9", 242.560, 271.460], ["M9", 242.560, 273.960], ["M9", 242.560, 276.460], ["M9", 242.560, 278.960], ["M9", 242.560, 281.460], ["M9", 242.560, 283.960], ["M9", 249.760, 261.460], ["M9", 249.760, 263.960], ["M9", 249.760, 266.460], ["M9", 249.760, 268.960], ["M9", 249.760, 271.460], ["M9", 249.760, 273.960], ["M9", 249.760, 276.460], ["M9", 249.760, 278.960], ["M9", 249.760, 281.460], ["M9", 249.760, 283.960], ["M9", 256.960, 261.460], ["M9", 256.960, 263.960], ["M9", 256.960, 266.460], ["M9", 256.960, 268.960], ["M9", 256.960, 271.460], ["M9", 256.960, 273.960], ["M9", 256.960, 276.460], ["M9", 256.960, 278.960], ["M9", 256.960, 281.460], ["M9", 256.960, 283.960], ["M9", 343.360, 261.460], ["M9", 343.360, 263.960], ["M9", 343.360, 266.460], ["M9", 343.360, 268.960], ["M9", 343.360, 271.460], ["M9", 343.360, 273.960], ["M9", 343.360, 276.460], ["M9", 343.360, 278.960], ["M9", 343.360, 281.460], ["M9", 343.360, 283.960], ["M9", 350.560, 261.460], ["M9", 350.560, 263.960], ["M9", 350.560, 266.460], ["M9", 350.560, 268.960], ["M9", 350.560, 271.460], ["M9", 350.560, 273.960], ["M9", 350.560, 276.460], ["M9", 350.560, 278.960], ["M9", 350.560, 281.460], ["M9", 350.560, 283.960], ["M9", 357.760, 261.460], ["M9", 357.760, 263.960], ["M9", 357.760, 266.460], ["M9", 357.760, 268.960], ["M9", 357.760, 271.460], ["M9", 357.760, 273.960], ["M9", 357.760, 276.460], ["M9", 357.760, 278.960], ["M9", 357.760, 281.460], ["M9", 357.760, 283.960]]
