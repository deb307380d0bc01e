# Lagos-MXU

Lagos-MXU is one matrix cluster of a data-center inference accelerator, built for ASAP7 at 1.125 GHz with OpenROAD-flow-scripts. It multiplies INT8 activation vectors by INT8 weight matrices whose bit-planes are stored in the bi-directional sparse form, so that no weight column costs more than four lane cycles. The cluster `mxu_cluster` holds four hardened copies of the tile `mxu_tile` (12 lanes of 24-bit shift-accumulators each, two index buffers and two activation SRAMs) around a spine with the weight and activation staging SRAMs, a 256-bit NoC ingress, a 128-bit result egress, a register port on its own clock and memory BIST for all 22 macros.

![routed cluster](runs/mxu_cluster_routed.png)

**Status: the tile signs off, the cluster does not.** `make signoff` rebuilt both levels from an empty build/ (flow of commits ca2935f and 3aeec5c, RTL frozen at commit 7b45d06). The tile `mxu_tile` ends SIGNOFF PASS with 29 checks passed (run tile-signoff-5). The cluster `mxu_cluster` ends SIGNOFF FAIL (run cluster-signoff-3): 23 checks passed; `ir`, `drc` and `levels` failed only because their pending rows had nothing left under them, and those rows are now removed (a run of those three checks alone on the same hand-off, after the removal, is run cluster-only-1 in runs/runs.csv); hold (-12.5 ps at FF on the NoC inputs), the clock tree's port skew and clock-pin slew, four slew pins and the run record stay open, each with its row in `signoff/pending`. The ECO's new hold step lifted the cluster's hold to +8.2 ps but could not route its 75 cells clean, so the cluster's hand-off was finished without it (runs/cluster_route.rst). Every figure below was built by the flow of commit 3aeec5c, which has not changed since; the pending rows that cluster-signoff-3 read are those of commit 4424d84, and commit de34070 removed the three that had nothing under them.

## Targets and results

Tile figures come from `make signoff` on an empty build/ (tile synthesis to GDS in 1 h 33 min, hold ECO included), timed by its whole `signoff run signoff/mxu_tile.toml` (run tile-signoff-5, the same figures as the earlier tile-signoff-4 on the same hand-off) and by the project's scripts on that hand-off. Cluster figures come from the same build: its floorplan to detailed route ran in the second call of `make signoff` (the first stopped at the cluster's floorplan, fixed in commit 3aeec5c) and its ECO, hand-off, sign-off and checks in a third, `make signoff ECO_HOLD_MARGIN=`, after the hold step had failed (2 h 29 min and 35 min). The whole cluster run is cluster-signoff-3, and the project's checks ran on the same hand-off (build/checks). SRAM timing rests on the kit's typical-only fakeram view with a 10% derate, so every slack that touches an SRAM is an estimate, and the SRAMs' power and IR figures rest on the specification's fixed figures.

| target | limit | measured | state | source |
|---|---|---|---|---|
| group throughput (virus, reuse 3) | at most 40 cycles a group | 32.9 cycles a group (12 lanes) | met | `signoff` bench, `bench_group_cycles` (tile-signoff-5) |
| fill latency, no contention | at most 6 cycles | 5 cycles | met | `scripts/fill_latency.sh` |
| each lane's 24-bit accumulate in one cycle | one cycle at 1.125 GHz, no exception | worst loop path g_lane[1].u_lane.accumulator[9] to accumulator[23], +43.0 ps at SS; no exception, false or multicycle path touches the 288 loop registers | met | `scripts/accumulate_loop.tcl` on the tile's final netlist and SPEF |
| tile setup and hold at 1.125 GHz, SS/TT/FF, extracted, `func` and `shift` | 0 ps | setup +5.6 ps (SS), hold +8.0 ps (FF), +11.7 ps (TT), +17.2 ps (SS), after 82 hold cells placed and routed by the ECO | met | `signoff` slack, tile-signoff-5 |
| cluster setup at 1.125 GHz, extracted, `func` and `shift` | 0 ps | +12.1 ps (SS), +140.5 ps (TT), +203.0 ps (FF) | met | `signoff` slack, cluster-signoff-3 |
| cluster hold, extracted | 0 ps | -8.4 ps (SS, 1 endpoint), -10.4 ps (TT, 2), -12.5 ps (FF, 6), worst noc_in_data[200] to u_ingress.u_skid.q[200] | missed | `signoff` slack, cluster-signoff-3 |
| flat timing across the hierarchy, `func` and `shift` | 0 ps | setup +3.0 ps (SS); hold -7.3 ps (SS) and -3.0 ps (FF) on noc_in_data[200] alone, +20.6 ps across the tiles' boundary (FF), next worst +4.2 ps inside u_tile1 (FF) | setup met, hold missed | `scripts/flat_timing.sh` on the cluster-signoff-3 hand-off |
| tile clock tree | port registers within 44 ps of the mean, clock-pin slew at most 60 ps (TT) | 21 ps, 45 ps | met | `signoff` clocks, tile-signoff-5 |
| cluster clock tree | as the tile | 62.9 ps (SS; 3 of 684 port registers over), 234 ps (258 pins over, the gated BIST result tree) | missed | `signoff` clocks, cluster-signoff-3 |
| routing, DRC, LVS, grid | clean | both levels: no router marker, no judged DRC marker (the cluster's deck on 246 of 1,230 windows), LVS (traced) and grid pass | met | `signoff` routing, drc, lvs, grid; tile-signoff-5, cluster-signoff-3 |
| tile static IR drop at 1 x virus power | 0.8% | 0.37% (2.3 mV), at 36.1 mW | met | `signoff` ir, tile-signoff-5 |
| cluster static IR drop at 1 x virus power | 1.6% | 1.38% (VDD, 8.68 mV at u_tile0), 1.40% (VSS, 8.81 mV at u_tile1), at 190.9 mW | met | `signoff` ir, cluster-signoff-3; runs/cluster_ir.rst |
| per-rail IR maps at 1.25 x virus power | 3% per rail, tile and top together | tile 0.46% on each rail; top 1.72% (VDD), 1.75% (VSS); sums 2.18% and 2.21% | met | `scripts/ir_maps.sh` on sign-off's voltage files, runs/mxu_tile_ir_vdd.png, runs/mxu_cluster_ir_vdd.png and the VSS maps |
| port buffers | a buffer at each switching port | every port buffered at both levels | met | `signoff` electrical |
| slew | Liberty's limit (320 ps at SS) | tile: none over; cluster: four pins over, worst input157/A 351 ps | cluster missed | `signoff` electrical, cluster-signoff-3 |
| tile die area | at most 22,200 um2 | 19,849.9 um2 (197.1 x 100.71 um) | met | `signoff` goals, `scripts/utilization.tcl` |
| tile utilization, outline | 53% placed, 2:1 | 52.5% placed, 55.5% at the end; core 2.000:1 (192.78 x 96.39 um) with 2.16 um margins | met | `scripts/utilization.tcl` |
| pins | tile: north edge, pin order, clock in the middle; cluster: NoC north, register port west, tiles facing the spine | tile: 365 in order on M5; cluster: all pass | met | `scripts/pin_check.tcl` |
| SLVT share | at most 35% of cells | 0.0% on both levels | met | `scripts/slvt_share.py` |
| full scan | every flip-flop on a chain, synchronizers aside | tile 6,439 of 6,440 (99.98%; the tile's reset register is kept off); top 5,202 of 5,214 (12 synchronizer stages off); chains of 1,609 and 1,610 in the tile, 1,292 to 1,293 and 33 at the top | met | `scripts/dft_report.py` on both final netlists |
| clock gating | registers behind a clock gate | tile 4,270 of 6,440 (66.3%, 70 gates); top 4,507 of 5,214 (86.4%, 51 gates; none on `reg_clk`) | recorded | `scripts/dft_report.py` |
| scan shift through every chain | no wrong bit | tile: four chains; cluster: all 21 chains | met | `scripts/scan_shift.sh` on both final netlists |
| memory BIST on the final netlists | all 22 macros collared and reached by the BIST engine and controller | 22 collars connected, 4 in each tile and 6 at the top; the bench's BIST test passes on both final netlists (gate-level items final/test=bist), with results in the cluster's u_bist.u_result and each tile's bist_fail | met | `scripts/dft_report.py`; `signoff` gatesim, tile-signoff-5 and cluster-signoff-3 |
| channel between tiles | at most 12 um | 5.41 um at the end | met | `scripts/channel_width.tcl` |
| tile cells | 52,000 ceiling, 26,000 estimate | 39,064 after synthesis, 42,184 placed at the end (3,095 hold cells, 2,194 repair buffers, 1,104 tree cells, 356 port buffers added; 3,634 synthesis buffers removed) | within ceiling | `signoff` size, tile-signoff-5; `scripts/cell_growth.py`, runs/tile_route.rst |
| top cells of its own | 32,000 ceiling, 16,000 estimate | 22,611 after synthesis, 31,930 at the end (6,967 hold cells, 2,741 repair buffers, 1,229 tree cells, 359 port buffers added; 2,005 synthesis buffers removed) | within ceiling | `signoff` size, cluster-signoff-3; `scripts/cell_growth.py`, runs/cluster_route.rst |
| power on the virus workload (SS) | none set | tile 36.1 mW (SRAMs 24.3 mW of it, 11.4 mW of that the specification's fixed figure); cluster 190.9 mW (cluster-signoff-3), of which the tiles and SRAMs 182.4 mW in cluster-signoff-2 (not read again) | recorded | `signoff` power |
| mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 (cluster), 27 of 30 and 17 of 20 (tile) | met | `signoff` mutants, tile-signoff-5 and cluster-signoff-3 |
| coverage | 90% of lines and branches | 99.8% and 99.7% (cluster), 99.7% and 99.6% (tile) | met | `signoff` coverage, in CI |
| project checks seen to fail | each on a planted fault | 13 of 13 caught | met | `scripts/check_faults.sh`, runs/own_checks.rst |

## What is closed and what is open

Closed: the interface and specification, the reference model, the RTL of both levels at full size (frozen at commit 7b45d06), the testbench with its twelve runs, mutants and coverage at both levels (coverage runs in CI), the four-state reset check, the fill-latency probe, constraints for `func` and `shift`, scan stitching with every chain shifted through both final netlists, and the tile: rebuilt from an empty build/ by `make signoff`, with hold cells placed and routed on its routed database by the ECO, and signed off (SIGNOFF PASS, run tile-signoff-5; recorded in runs/signoff.csv by run tile-signoff-6). At the cluster the static IR drop (1.38% and 1.40% against 1.6%), the per-rail maps (2.18% and 2.21% at 1.25 x against 3%), the west-pin DRC and the `levels` check are closed by the new grid, bump pads and pins (run cluster-signoff-3). Every project check had been seen to fail on a planted fault (runs/own_checks.rst); the new `scripts/cell_growth.py` is a record, not a check, and was seen to stop on an empty netlist.

Open at the cluster, each with its row in `signoff/pending` and the figures of run cluster-signoff-3:

- hold: -12.5 ps at FF on the NoC inputs, worst noc_in_data[200] (also in flat timing, -7.3 ps at SS). Hold moved by some 45 ps between the repair after global route (25 ps margin) and extraction. The ECO's hold step mended it on the routed database (-20.1 to +8.2 ps, 75 cells), but its incremental detailed route ended at 573 markers, 456 of them on clock nets, after two DRT-1231 stops that its retry got past; why it disturbed the clock nets was not read (runs/cluster_route.rst). The committed flow keeps the step on, so `make signoff` on a clean checkout stops at the cluster's ECO; `make signoff ECO_HOLD_MARGIN=` finishes without it.
- the clock tree's port skew (62.9 ps at SS against 44.4 ps, 3 of 684 registers) and clock-pin slew (234 ps at TT against 60 ps, the gated BIST result tree). Three designed trees for the 51 clock gates were built and each missed (runs/cluster_clock_tree.rst), so this row stays open with its best figure; the route keeps the builder's tree with the gates at their registers' centroids.
- four slew pins, worst 351 ps at the port buffer input157 against 320 ps, whose cause was not read.
- the run record, written only once a whole run passes.

`make signoff` was run as one command from a clean checkout and empty build/, but did not finish in one call: it stopped first at the cluster's floorplan (a missing prerequisite, fixed in commit 3aeec5c), then at the cluster's hold ECO; the third call finished with the hold step off. No release has been made (see Releases).

Weaknesses found and listed: the ECO's incremental detailed route on the cluster left 573 markers on clock nets where the tile's same step routed clean; the global router shuts the top routing layer over a block that obstructs the layer below, which the cluster works round by giving it M8 at no capacity (runs/cluster_route.rst); the sign-off IR solver draws a hardened block's whole current at the middle of each of its supply-pin shapes, so the top's grid is sized for that model (runs/cluster_ir.rst); the cluster carries 6,967 hold cells, 61% of what the flow added, and which of them the tree's skew made necessary was not read; the ID register's lane field comes from a parameter that must equal the tile's LANES; signoff's mutant flow misreads writes through a variable indexed part-select, so the RTL avoids that construct.

## Releases

None yet. Release 1.0 waits for the cluster to sign off from one `make signoff` on a clean checkout; the tile alone passes (tile-signoff-5).

## Use

The project needs the machine's installed tools: the `signoff` command (the project's sign-off; nothing here wraps or copies it), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys, OpenROAD, Verilator 5 and Icarus Verilog 13.

    make ci            # the checks of every landing (the test command)
    make check-rtl     # four-state reset check and fill-latency probe
    make tile-route    # tile through detailed route into build/
    make tile-eco      # the tile's ECO (threshold swaps, then hold cells within 8 ps), its final report and GDS
    make views         # the tile's LEF and Liberty for the top, one corner a session
    make tile-handoff  # final layout, netlists, parasitics and SDC under build/mxu_tile
    make cluster-cts   # cluster through its clock tree, on the tile's views
    make cluster-route # cluster through global and detailed route
    make cluster-eco   # the cluster's ECO, its final report and GDS (with the tiles' GDS); ECO_HOLD_MARGIN= leaves the hold step out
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
