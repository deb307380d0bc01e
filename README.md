# Lagos-MXU

Lagos-MXU is one matrix cluster of a data-center inference accelerator, built for ASAP7 at 1.125 GHz with OpenROAD-flow-scripts. It multiplies INT8 activation vectors by INT8 weight matrices whose bit-planes are stored in the bi-directional sparse form, so that no weight column costs more than four lane cycles. The cluster `mxu_cluster` holds four hardened copies of the tile `mxu_tile` (12 lanes of 24-bit shift-accumulators each, two index buffers and two activation SRAMs) around a spine with the weight and activation staging SRAMs, a 256-bit NoC ingress, a 128-bit result egress, a register port on its own clock and memory BIST for all 22 macros.

**Status: not signed off.** The tile `mxu_tile` is routed to GDS, and its whole `signoff run` ends SIGNOFF OPEN: 27 checks pass, and the two open ones are listed in `signoff/pending` (one electrical item, its four scan outputs without a port buffer, and the run record, which is written once a run passes). The cluster `mxu_cluster` is placed and through its clock tree on the routed tile's views, but its global route ends with 1,211 overflows over the top-row tiles, so it has no detailed route, GDS or sign-off run yet. RTL is frozen at commit 7b45d06.

![routed tile](runs/mxu_tile_routed.png)

## Targets and results

Each figure names the run that made it. Tile figures come from the flow of commit 77d2276 on the RTL of commit b04a8eb (the tile's RTL has not changed since; its tree was built with an earlier copy of flow/post_cts.tcl that chose the same SRAM leaves, runs/tile_route.rst), through the tile's threshold-swap ECO, timed by `signoff run signoff/mxu_tile.toml`. Cluster figures come from the RTL and flow of commit 7b45d06 to 77d2276. SRAM timing rests on the kit's typical-only fakeram view with a 10% derate, so every slack that touches an SRAM is an estimate.

| target | limit | measured | state | source |
|---|---|---|---|---|
| group throughput (virus, reuse 3) | at most 40 cycles a group | 32.9 cycles a group (12 lanes) | met | `signoff` bench, `bench_group_cycles` |
| fill latency, no contention | at most 6 cycles | 5 cycles | met | `scripts/fill_latency.sh` |
| tile setup and hold at 1.125 GHz, SS/FF, extracted, `func` and `shift` | 0 ps | setup +5.8 ps (SS), hold +5.9 ps (FF) | met | `signoff` slack on the tile |
| tile routing, DRC, LVS, antenna, grid | clean | clean (no router marker, DRC and LVS pass) | met | `signoff` on the tile |
| tile static IR drop at 1 x virus power | 0.8% | 0.37% (2.3 mV), at 36.1 mW | met | `signoff` ir on the tile |
| tile per-rail IR maps at 1.25 x virus power | 1.0% | 0.46% on VDD and on VSS | met | `scripts/ir_maps.sh`, runs/mxu_tile_ir_vdd.png and runs/mxu_tile_ir_vss.png |
| tile port buffers | a buffer at each switching port | four scan outputs without one | missed | `signoff` electrical on the tile |
| tile placed utilization, outline | 53%, 2:1 | 52.5%, 2.000:1 | met | `scripts/utilization.tcl` |
| tile pins | north edge, pin order, clock in the middle | 365 in order on M5, clock 0.006 um from the middle | met | `scripts/pin_check.tcl` |
| SLVT share | at most 35% of cells | 0.0% (tile: 10,941 LVT, 31,178 RVT) | met on the tile | `scripts/slvt_share.py` |
| scan shift through every chain | no wrong bit | tile: four chains (1,609 and 1,610 flops), no wrong bit | met on the tile | `scripts/scan_shift.sh` |
| cluster global route | no overflow | 1,211 overflows: the router keeps every layer over the tiles closed, M7 too, and the NoC nets crowd the edge strip | missed | runs/cluster_route.rst |
| cluster hold after the clock tree | 0 ps | -25.4 ps on u_egress.out_data[99] | open | runs/cluster_clock_tree.rst |
| static IR drop at 1.25 x virus power, top | 2.0% (1.6% at 1 x) | 1.79% (VDD), 1.53% (VSS) on stand-in power and the placed grid | estimate | `scripts/ir_maps.sh` on stand-in power |
| channel between tiles | at most 12 um | 5.41 um (placed) | met at placement | `scripts/channel_width.tcl` |
| flat timing across the hierarchy | 0 ps | not measured | open | needs the routed cluster |
| tile cells | 52,000 ceiling, 26,000 estimate | 39,064 after synthesis, 42,119 placed at the end | within ceiling | `signoff` size on the tile |
| top cells of its own | 32,000 ceiling, 16,000 estimate | 22,621 after synthesis | within ceiling | flow synthesis report |
| mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 (cluster), 27 of 30 and 17 of 20 (tile) | met | `signoff` mutants |
| coverage | 90% of lines and branches | 99.8% and 99.7% (cluster), 99.7% and 99.6% (tile) | met | `signoff` coverage, in CI |

## What is closed and what is open

Closed: the interface and specification, the reference model, the RTL of both levels at full size (frozen at commit 7b45d06; a later change needs a reason from a report, a review or a failing test), the testbench with its twelve runs, mutants and coverage at both levels (coverage runs in CI), the four-state reset check, the fill-latency probe, constraints for `func` and `shift`, the floorplans and grids of both levels, scan stitching (four chains a tile, five at the top, 21 scan ports on the cluster, none ending on a synchronizer's first stage), the clock-tree hooks of both levels (SRAM clock pins on the register tree, the top's tree from the spine centre with the tiles' pins reached early by the tile's insertion delay), and the tile's route, ECO and GDS with a whole sign-off run.

Open, each with its row in `signoff/pending`: the tile's scan-output port buffers; the cluster's global-route overflow, and with it its detailed route, GDS, final netlist, parasitics and every sign-off check that reads them; the cluster's hold miss after its tree; flat timing, the cluster's scan shift, IR maps and final channel width, which need the routed cluster. `make signoff` runs the sign-off command and every project check, but has not been run through, since the cluster is not routed.

Weaknesses found and listed: the resizer's own repair on the routed tile stops with a fault in the global router's database callback, so the tile's ECO swaps thresholds only; an incremental detailed route after inserting the port buffers stopped with DRT-1231; the cluster's tree builder treats clock gates as macros and delays the register branch to meet the gated branches, so a clock gate sees its clock about 400 ps before the registers that launch its enable, and the top's registers see the clock 693 ps after the port at SS; the ID register's lane field comes from a parameter that must equal the tile's LANES; signoff's mutant flow misreads writes through a variable indexed part-select, so the RTL avoids that construct.

## Use

The project needs the machine's installed tools: the `signoff` command (the project's sign-off; nothing here wraps or copies it), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys, OpenROAD, Verilator 5 and Icarus Verilog 13.

    make ci            # the checks of every landing (the test command)
    make check-rtl     # four-state reset check and fill-latency probe
    make tile-route    # tile through detailed route into build/
    make tile-eco      # the tile's threshold-swap ECO, its final report and GDS
    make views         # the tile's LEF and Liberty for the top, one corner a session
    make tile-handoff  # final layout, netlists, parasitics and SDC under build/mxu_tile
    make cluster-cts   # cluster through its clock tree, on the tile's views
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
