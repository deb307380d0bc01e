# Lagos-MXU

Lagos-MXU is one matrix cluster of a data-center inference accelerator, built for ASAP7 at 1.125 GHz with OpenROAD-flow-scripts. It multiplies INT8 activation vectors by INT8 weight matrices whose bit-planes are stored in the bi-directional sparse form, so that no weight column costs more than four lane cycles. The cluster `mxu_cluster` holds four hardened copies of the tile `mxu_tile` (12 lanes of 24-bit shift-accumulators each, two index buffers and two activation SRAMs) around a spine with the weight and activation staging SRAMs, a 256-bit NoC ingress, a 128-bit result egress, a register port on its own clock and memory BIST for all 22 macros.

![routed cluster](runs/mxu_cluster_routed.png)

**Status: the tile signs off, the cluster does not.** The tile `mxu_tile` ends SIGNOFF PASS with 28 checks passed (run tile-signoff-3, flow of commit 03fba91). The cluster `mxu_cluster` signed at its last whole run (cluster-signoff-2) as SIGNOFF OPEN with 23 checks passed; its hold, clock tree, slew, static IR drop, west-pin DRC, levels and record items are open, each with its row in `signoff/pending`. The grid, pin and bump fixes for the IR and DRC items are committed and judged on the floorplan, and the cluster's route with them reached global route with no overflow (run cluster-grt-8, setup -9.6 ps and hold +21.1 ps on the estimate) and was in detailed route when these figures were written (runs/cluster_route.rst). RTL is frozen at commit 7b45d06.

## Targets and results

Tile figures come from the tile routed again with its scan-output buffers (flow of commit 03fba91, RTL of commit b04a8eb, which the tile's RTL has not changed since), through its threshold-swap ECO, timed by the whole `signoff run signoff/mxu_tile.toml --record` of run tile-signoff-3, and by the project's scripts on that hand-off. Cluster figures come from the RTL of commit 7b45d06 and the flow of commit 4b3169c (runs/cluster_clock_tree.rst, runs/cluster_route.rst), on the views of the previous tile hand-off, through the cluster's threshold-swap ECO, timed by the whole `signoff run signoff/mxu_cluster.toml` of run cluster-signoff-2 (configuration of commit 91ed164) and by the project's scripts on the same hand-off, except where a row names a later run. SRAM timing rests on the kit's typical-only fakeram view with a 10% derate, so every slack that touches an SRAM is an estimate, and the SRAMs' power and IR figures rest on the specification's fixed figures.

| target | limit | measured | state | source |
|---|---|---|---|---|
| group throughput (virus, reuse 3) | at most 40 cycles a group | 32.9 cycles a group (12 lanes) | met | `signoff` bench, `bench_group_cycles` (tile-signoff-3) |
| fill latency, no contention | at most 6 cycles | 5 cycles | met | `scripts/fill_latency.sh` |
| each lane's 24-bit accumulate in one cycle | one cycle at 1.125 GHz, no exception | worst loop path g_lane[1].u_lane.accumulator[9] to accumulator[23], +43.0 ps at SS; no exception, false or multicycle path touches the 288 loop registers | met | `scripts/accumulate_loop.tcl` on the tile's final netlist and SPEF |
| tile setup and hold at 1.125 GHz, SS/TT/FF, extracted, `func` and `shift` | 0 ps | setup +5.7 ps (SS), hold +2.8 ps (FF) | met | `signoff` slack, tile-signoff-3 |
| cluster setup at 1.125 GHz, extracted, `func` and `shift` | 0 ps | +6.3 ps (SS), +152.6 ps (TT), +211.6 ps (FF) | met | `signoff` slack, cluster-signoff-2 |
| cluster hold, extracted | 0 ps | +1.6 ps (SS), -9.8 ps (TT, 3 endpoints), -20.0 ps (FF, 36 endpoints) | missed | `signoff` slack, cluster-signoff-2 |
| flat timing across the hierarchy, `func` and `shift` | 0 ps | setup +2.8 ps (SS); hold -15.6 ps (SS), -22.3 ps (FF), -1.7 ps from a tile into the top (FF) | setup met, hold missed | `scripts/flat_timing.sh` on the cluster-signoff-2 hand-off |
| tile clock tree | port registers within 44 ps of the mean, clock-pin slew at most 60 ps (TT) | 21 ps, 45 ps | met | `signoff` clocks, tile-signoff-3 |
| cluster clock tree | as the tile | 86 ps (SS), 178 ps | missed | `signoff` clocks, cluster-signoff-2 |
| routing, DRC, LVS, grid | clean | tile: clean; cluster: no router marker, LVS (traced) and grid pass, 120 DRC markers (M4.W.3 on the west-edge pins, drawn 0.024 um tall since commit 8c3f379) | tile met, cluster missed | `signoff` routing, drc, lvs, grid |
| tile static IR drop at 1 x virus power | 0.8% | 0.37% (2.3 mV), at 36.1 mW | met | `signoff` ir, tile-signoff-3 |
| cluster static IR drop at 1 x virus power | 1.6% | 4.77% (VDD), 4.61% (VSS), at 191.0 mW; 8.7 mV (1.38%) at the worst tile node on the new floorplan with the macros' power only | missed | `signoff` ir, cluster-signoff-2; runs/cluster_ir.rst |
| per-rail IR maps at 1.25 x virus power | 3% per rail, tile and top together | tile 0.46% on each rail; top 5.96% (VDD), 5.76% (VSS); sums 6.42% and 6.22% | tile met, sum missed | `scripts/ir_maps.sh` on sign-off's voltage files, runs/mxu_tile_ir_vdd.png, runs/mxu_cluster_ir_vdd.png and the VSS maps |
| port buffers | a buffer at each switching port | every port buffered at both levels | met | `signoff` electrical |
| slew | Liberty's limit (320 ps at SS) | tile: none over; cluster: seven pins up to 12 ps over | cluster missed | `signoff` electrical |
| tile die area | at most 22,200 um2 | 19,849.9 um2 (197.1 x 100.71 um) | met | `signoff` goals, `scripts/utilization.tcl` |
| tile utilization, outline | 53% placed, 2:1 | 52.5% placed, 55.5% at the end; core 2.000:1 (192.78 x 96.39 um) with 2.16 um margins | met | `scripts/utilization.tcl` |
| pins | tile: north edge, pin order, clock in the middle; cluster: NoC north, register port west, tiles facing the spine | tile: 365 in order on M5; cluster: all pass | met | `scripts/pin_check.tcl` |
| SLVT share | at most 35% of cells | 0.0% on both levels | met | `scripts/slvt_share.py` |
| full scan | every flip-flop on a chain, synchronizers aside | tile 6,439 of 6,440 (99.98%; the tile's reset register is kept off); top 5,202 of 5,214 (12 synchronizer stages off); chains of 1,609 and 1,610 in the tile, 1,292 to 1,293 and 33 at the top | met | `scripts/dft_report.py` on both final netlists |
| clock gating | registers behind a clock gate | tile 4,270 of 6,440 (66.3%, 70 gates); top 4,507 of 5,214 (86.4%, 51 gates; none on `reg_clk`) | recorded | `scripts/dft_report.py` |
| scan shift through every chain | no wrong bit | tile: four chains; cluster: all 21 chains | met | `scripts/scan_shift.sh` on both final netlists |
| memory BIST on the final netlists | all 22 macros collared and reached by the BIST engine and controller | 22 collars connected, 4 in each tile and 6 at the top; the bench's BIST test passes on both final netlists (gate-level items final/test=bist), with results in the cluster's u_bist.u_result and each tile's bist_fail | met | `scripts/dft_report.py`; `signoff` gatesim, tile-signoff-3 and cluster-signoff-2 |
| channel between tiles | at most 12 um | 5.41 um at the end | met | `scripts/channel_width.tcl` |
| tile cells | 52,000 ceiling, 26,000 estimate | 39,064 after synthesis, 42,102 placed at the end | within ceiling | `signoff` size, tile-signoff-3 |
| top cells of its own | 32,000 ceiling, 16,000 estimate | 22,611 after synthesis, 29,952 at the end | within ceiling | `signoff` size, cluster-signoff-2 |
| power on the virus workload (SS) | none set | tile 36.1 mW (SRAMs 24.3 mW of it, 11.4 mW of that the specification's fixed figure); cluster 191.0 mW, of which the tiles and SRAMs 182.4 mW | recorded | `signoff` power |
| mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 (cluster), 27 of 30 and 17 of 20 (tile) | met | `signoff` mutants |
| coverage | 90% of lines and branches | 99.8% and 99.7% (cluster), 99.7% and 99.6% (tile) | met | `signoff` coverage, in CI |
| project checks seen to fail | each on a planted fault | 13 of 13 caught | met | `scripts/check_faults.sh`, runs/own_checks.rst |

## What is closed and what is open

Closed: the interface and specification, the reference model, the RTL of both levels at full size (frozen at commit 7b45d06), the testbench with its twelve runs, mutants and coverage at both levels (coverage runs in CI), the four-state reset check, the fill-latency probe, constraints for `func` and `shift`, scan stitching with every chain shifted through both final netlists, and the tile: routed with its scan-output buffers, through its ECO and GDS, and signed off (SIGNOFF PASS, run tile-signoff-3, figures in runs/signoff.csv). Every project check has been seen to fail on a planted fault (runs/own_checks.rst).

Open at the cluster, each with its row in `signoff/pending` and the figures of run cluster-signoff-2:

- hold after routing (also in flat timing). The repair after global route now keeps a 30 ps hold margin, the shift measured between that repair and extraction.
- the clock tree's port skew and clock-pin slew. Three designed trees for the 51 clock gates were built and each missed (runs/cluster_clock_tree.rst); the route keeps the builder's own tree, with the gates at their registers' centroids.
- seven slew pins, which the slew margin of 20 ps now given to the repairs is meant to clear.
- the static IR drop. The drop was split by layer (runs/cluster_ir.rst), and the bumps are now fed as 25 um pads, with an M7 pair straddling each tile's middle and M8 and M9 at a 7.2 um pitch; on the floorplan the worst tile node falls from 30.1 mV to 8.7 mV (limit 10.1 mV).
- 120 DRC markers on the west-edge pins, which are now drawn at M4's own width.
- `levels`, which needs the tile's PASS on the same GDS (it now has it), and the run record.

These fixes need the cluster routed again on the tile's new hand-off; that route was running at these figures and has not been signed off, so the rows keep their old figures. `make signoff` has not been run as one command from a clean checkout; its parts were run one by one. No release has been made (see Releases).

Weaknesses found and listed: the resizer's own repair on a routed level stops with a fault in the global router's database callback, so the ECO stage swaps thresholds only and places no hold cell; an incremental detailed route after inserting cells stopped with DRT-1231 on a net it had not touched (runs/tile_route.rst); the global router shuts the top routing layer over a block that obstructs the layer below, which the cluster works round by giving it M8 at no capacity (runs/cluster_route.rst); the sign-off IR solver draws a hardened block's whole current at the middle of each of its supply-pin shapes, so the top's grid is sized for that model (runs/cluster_ir.rst); the tile's hold at FF (+2.8 ps) is below the 4 to 6 ps that flat timing costs inside a block; the ID register's lane field comes from a parameter that must equal the tile's LANES; signoff's mutant flow misreads writes through a variable indexed part-select, so the RTL avoids that construct.

## Releases

None yet. Release 1.0 waits for both levels to sign off from one `make signoff` on a clean checkout.

## Use

The project needs the machine's installed tools: the `signoff` command (the project's sign-off; nothing here wraps or copies it), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys, OpenROAD, Verilator 5 and Icarus Verilog 13.

    make ci            # the checks of every landing (the test command)
    make check-rtl     # four-state reset check and fill-latency probe
    make tile-route    # tile through detailed route into build/
    make tile-eco      # the tile's threshold-swap ECO, its final report and GDS
    make views         # the tile's LEF and Liberty for the top, one corner a session
    make tile-handoff  # final layout, netlists, parasitics and SDC under build/mxu_tile
    make cluster-cts   # cluster through its clock tree, on the tile's views
    make cluster-route # cluster through global and detailed route
    make cluster-eco   # the cluster's threshold-swap ECO, its final report and GDS (with the tiles' GDS)
    make handoff       # both levels' final files and views under build/LEVEL, and build/LEVEL/manifest.txt
    make signoff       # every level handed off, then the sign-off command and the project's checks
    signoff run signoff/mxu_cluster.toml --only design,bench --out build/signoff/bench

`build/` is scratch and is not committed. Each flow stage reruns when the content of its inputs changes. `make ci` runs the sign-off command's lock, design, bench, coverage and mutants checks at both levels, the project's RTL checks, the tile's flow through global placement with the floorplan check, and `signoff run --early` at both levels. `make signoff` calls `scripts/signoff.sh`, which runs `signoff run` on both levels and then the project's own checks (scan shift, flat timing, SLVT share, utilization, channel width, pin order and sides, per-rail IR maps, the four-state reset check and the fill-latency probe), one line a check.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the cluster testbench and the project's own models of the two SRAM macros |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tests/` | generated cases and the testbenches of the project's own checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | ORFS configuration and the project's hooks, the pin-order files |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table, run records and layout pictures |
