# Lagos-MXU

Lagos-MXU is one matrix cluster of a data-center inference accelerator, built for ASAP7 at 1.125 GHz with OpenROAD-flow-scripts. It multiplies INT8 activation vectors by INT8 weight matrices whose bit-planes are stored in the bi-directional sparse form, so that no weight column costs more than four lane cycles. The cluster `mxu_cluster` holds four hardened copies of the tile `mxu_tile` (12 lanes of 24-bit shift-accumulators each, two index buffers and two activation SRAMs) around a spine with the weight and activation staging SRAMs, a 256-bit NoC ingress, a 128-bit result egress, a register port on its own clock and memory BIST for all 22 macros.

**Status: not signed off.** Both levels are routed to GDS and have been through a whole `signoff run`. The tile `mxu_tile` ends SIGNOFF OPEN: 27 checks pass, and the two open ones are its four scan outputs without a port buffer and the run record, which is written once a run passes. The cluster `mxu_cluster` is routed with no router violation, and its whole run ends SIGNOFF OPEN with 23 checks passed: lock, design, bench, coverage, mutants, gate-level simulation, equivalence, RTL, structure, size, goals, crossings, placement, macros, grid, routing, power, LVS (traced), corners, parasitics, SDC, constraints and exceptions; open are setup-clean but hold-short timing, its clock tree's port skew and slew, seven pins over the slew limit, the static IR drop, 120 DRC markers on its west-edge pins, the tile's verdict and the record. Every open item has its row in `signoff/pending`. RTL is frozen at commit 7b45d06.

![routed tile](runs/mxu_tile_routed.png)

![routed cluster](runs/mxu_cluster_routed.png)

## Targets and results

Each figure names the run that made it. Tile figures come from the flow of commit 77d2276 on the RTL of commit b04a8eb (the tile's RTL has not changed since; its tree was built with an earlier copy of flow/post_cts.tcl that chose the same SRAM leaves, runs/tile_route.rst), through the tile's threshold-swap ECO, timed by `signoff run signoff/mxu_tile.toml`. Cluster figures come from the RTL of commit 7b45d06 and the flow of commit 4b3169c (tree, route and finish of runs/cluster_clock_tree.rst and runs/cluster_route.rst), on the views of that tile, through the cluster's threshold-swap ECO, timed by the whole `signoff run signoff/mxu_cluster.toml` of run cluster-signoff-2 (configuration of commit 91ed164, pending list of commit c55c032) and by the project's scripts on the same hand-off. SRAM timing rests on the kit's typical-only fakeram view with a 10% derate, so every slack that touches an SRAM is an estimate, and the power and IR figures of the SRAMs rest on the specification's fixed figures.

| target | limit | measured | state | source |
|---|---|---|---|---|
| group throughput (virus, reuse 3) | at most 40 cycles a group | 32.9 cycles a group (12 lanes) | met | `signoff` bench, `bench_group_cycles` |
| fill latency, no contention | at most 6 cycles | 5 cycles | met | `scripts/fill_latency.sh` |
| tile setup and hold at 1.125 GHz, SS/FF, extracted, `func` and `shift` | 0 ps | setup +5.8 ps (SS), hold +5.9 ps (FF) | met | `signoff` slack on the tile |
| cluster setup at 1.125 GHz, extracted, `func` and `shift` | 0 ps | +6.3 ps (SS), +152.6 ps (TT), +211.6 ps (FF) | met | `signoff` slack on the cluster |
| cluster hold, extracted | 0 ps | +1.6 ps (SS), -9.8 ps (TT, 3 endpoints), -20.0 ps (FF, 36 endpoints) | missed | `signoff` slack on the cluster |
| flat timing across the hierarchy, `func` and `shift` | 0 ps | setup +2.8 ps (SS); hold -15.6 ps (SS), -22.3 ps (FF), -1.7 ps from a tile into the top (FF) | setup met, hold missed | `scripts/flat_timing.sh` |
| cluster clock tree | port registers within 44 ps of the mean, clock-pin slew at most 60 ps (TT) | 86 ps (SS), 178 ps | missed | `signoff` clocks on the cluster |
| routing, DRC, LVS, grid | clean | tile: clean; cluster: no router marker, LVS (traced) and grid pass, 120 DRC markers (M4.W.3 on the west-edge pins) | tile met, cluster missed | `signoff` routing, drc, lvs, grid |
| tile static IR drop at 1 x virus power | 0.8% | 0.37% (2.3 mV), at 36.1 mW | met | `signoff` ir on the tile |
| cluster static IR drop at 1 x virus power | 1.6% | 4.77% (VDD), 4.61% (VSS), at 191.0 mW | missed | `signoff` ir on the cluster |
| per-rail IR maps at 1.25 x virus power | tile 1.0%, top 2.0% | tile 0.46% on each rail; top 3.16% (VDD) and 2.68% (VSS) | tile met, top missed | `scripts/ir_maps.sh`, runs/mxu_tile_ir_vdd.png, runs/mxu_cluster_ir_vdd.png and the VSS maps |
| port buffers | a buffer at each switching port | tile: four scan outputs without one; cluster: every port buffered | tile missed | `signoff` electrical |
| slew | Liberty's limit (320 ps at SS) | tile: none over; cluster: seven pins up to 12 ps over | cluster missed | `signoff` electrical |
| tile utilization, outline | 53% placed, 2:1 | 52.5% placed, 55.5% at the end, 2.000:1 | met | `scripts/utilization.tcl` |
| pins | tile: north edge, pin order, clock in the middle; cluster: NoC north, register port west, tiles facing the spine | tile: 365 in order on M5; cluster: all pass | met | `scripts/pin_check.tcl` |
| SLVT share | at most 35% of cells | 0.0% on both levels (cluster: 7,606 LVT, 22,346 RVT) | met | `scripts/slvt_share.py` |
| scan shift through every chain | no wrong bit | tile: four chains; cluster: all 21 chains (five of the top, sixteen through the tiles) | met | `scripts/scan_shift.sh` on both final netlists |
| channel between tiles | at most 12 um | 5.41 um at the end | met | `scripts/channel_width.tcl` |
| tile cells | 52,000 ceiling, 26,000 estimate | 39,064 after synthesis, 42,119 placed at the end | within ceiling | `signoff` size on the tile |
| top cells of its own | 32,000 ceiling, 16,000 estimate | 22,611 after synthesis, 29,952 at the end | within ceiling | `signoff` size on the cluster |
| power on the virus workload (SS) | none set | tile 36.1 mW; cluster 191.0 mW, of which the tiles and SRAMs 182.4 mW | recorded | `signoff` power |
| mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 (cluster), 27 of 30 and 17 of 20 (tile) | met | `signoff` mutants |
| coverage | 90% of lines and branches | 99.8% and 99.7% (cluster), 99.7% and 99.6% (tile) | met | `signoff` coverage, in CI |

## What is closed and what is open

Closed: the interface and specification, the reference model, the RTL of both levels at full size (frozen at commit 7b45d06; a later change needs a reason from a report, a review or a failing test), the testbench with its twelve runs, mutants and coverage at both levels (coverage runs in CI), the four-state reset check, the fill-latency probe, constraints for `func` and `shift`, the floorplans and grids of both levels, scan stitching (four chains a tile, five at the top, 21 scan ports on the cluster, none ending on a synchronizer's first stage) with every chain shifted through both final netlists, the clock-tree hooks of both levels, the tile's route, ECO and GDS with a whole sign-off run, and the cluster's global and detailed route (no overflow, no router violation, no wire on M8) and GDS with a whole sign-off run.

Open, each with its row in `signoff/pending`: the tile's scan-output port buffers; at the cluster, hold after routing (also in flat timing), the port registers' clock skew and the clock slew behind the gated BIST result tree, seven slew pins, the static IR drop of the top's grid into the tiles, the 120 DRC markers on the west-edge pins (drawn twice the minimum width), the tile's verdict that the cluster's `levels` check needs, and the run records. The cluster's fixes all need a new floorplan or tree, so they wait for the next full run of the cluster: west pins 0.024 um tall, the ingress registers loaded through an enable or clocked early, the clock gates' branches sized, and a stronger grid from M7 into the tiles' M6 pins. `make signoff` runs the sign-off command and every project check; its parts were run one by one on this hand-off, not as one `make signoff`.

Weaknesses found and listed: the resizer's own repair on a routed level stops with a fault in the global router's database callback, so the ECO stage swaps thresholds only and places no hold cell; an incremental detailed route after inserting the tile's port buffers stopped with DRT-1231 on a net it had not touched, and a second route in the same session rerouted the whole tile and stalled at 199 violations (runs/tile_route.rst); the global router shuts the top routing layer over a block that obstructs the layer below, which the cluster works round by giving it M8 at no capacity (runs/cluster_route.rst); the cluster's tree builder treats clock gates as macros and delays the register branch to meet the gated branches, so gated port registers sit far from the mean arrival; the ID register's lane field comes from a parameter that must equal the tile's LANES; signoff's mutant flow misreads writes through a variable indexed part-select, so the RTL avoids that construct.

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
    make handoff       # both levels' final files under build/LEVEL and their views under build/LEVEL/views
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
