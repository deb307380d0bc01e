# Lagos-MXU

Lagos-MXU is one matrix cluster of a data-center inference accelerator, built for ASAP7 at 1.125 GHz with OpenROAD-flow-scripts. It multiplies INT8 activation vectors by INT8 weight matrices whose bit-planes are stored in the bi-directional sparse form, so that no weight column costs more than four lane cycles. The cluster `mxu_cluster` holds four hardened copies of the tile `mxu_tile` (12 lanes of 24-bit shift-accumulators each, two index buffers and two activation SRAMs) around a spine with the weight and activation staging SRAMs, a 256-bit NoC ingress, a 128-bit result egress, a register port on its own clock and memory BIST for all 22 macros.

![routed cluster](runs/mxu_cluster_routed.png)

**Status (figures from run clean-2, on commits 6582b75 to 76ef888): signed off at both levels, with the layout's rules over the whole die judged by the project's own check where the sign-off deck does not read them (two `tool:` rows in `signoff/pending`). Release 1.0 is withdrawn: its layout broke the kit's rules where sign-off did not look. Each of the cluster's 390 north pins was drawn 0.064 um wide on M7, two minimum widths, which M7.W.3 bars; the deck, on its sample of 246 of the die's 1,230 windows, reported none of them. Beside the supply grid's M3 via-array pads (9,584 in a tile, 19,482 at the top), the router ran wires 21 nm from the pads' 34 nm sides, where M3.S.2 asks 25 nm; the deck's filter never reports that pair. The pins are now 0.032 um wide (commit 6582b75). The hand-off layout `build/LEVEL/layout.gds` is the flow's stream with every such pad 38 nm tall (`flow/gds_pads.py`), and `scripts/layout_gaps.py` finds no W.3 width on M4 to M7 and no short-edge gap on M2, M3, M8 or M9 in either level's layout over the whole die (runs/layout_rules.rst). Run clean-2 rebuilt both levels from an empty build/ and gave SIGNOFF PASS at both levels on the hand-off layouts (tile 25 min, cluster 35 min; the tile's views came out byte-identical to the committed ones). It was not one uninterrupted make run: it was stopped once to add the hand-off layout and restarted from its saved stages, the cluster's ECO was killed once by a memory exhaustion that two probe runs beside it caused and was run again, and the cluster's sign-off and the project's checks were then run by `scripts/signoff.sh` as `make signoff` runs them. Released as 1.1: `signoff run --release` passed at both levels on these hand-offs (run release-6, runs/release.rst).**

The cluster had not passed on this flow before: its one earlier build (on the views of tile-views-8) ended global route with hold at -75.2 ps into the BIST result bank and its ECO's route with markers. The cause read on the tree was that bank's single gated tree over 308 um, which arrived 112 ps after the other trees and set the balance target for all of them. The tree step now clones a clock gate whose registers span more than 200 um and feeds far single clock sinks through repeaters (commit f00e0e0, runs/cluster_clock_tree.rst). On the same placement, global route then ended at setup +20.8 ps and hold +1.5 ps on the repair's own figures, and the ECO needed no hold cell.

## Targets and results

Rows that name clean-2 come from the sign-off runs of run clean-2 on its hand-offs (commits 6582b75 to 76ef888). Rows that name tile-signoff-12 or cluster-signoff-14 come from the flow before the cluster's pins changed (commit f00e0e0 for the cluster, the same tile flow since commit 93a9dda), from the whole `signoff run ... --record` of each level on its hand-off, and rows that name own-checks-14 from `OWN_CHECKS_ONLY=1 scripts/signoff.sh` on the same hand-offs. Other rows name the run they come from. SRAM timing rests on the kit's typical-only fakeram view with a 10% derate, so every slack that touches an SRAM is an estimate, and the SRAMs' power and IR figures rest on the specification's fixed figures.

| target | limit | measured | state | source |
|---|---|---|---|---|
| group throughput, with each job's activation groups in one activation write and one activation fill (of their own or shared), for one-group blocks used by five or more jobs (four or more when a block's activation groups come in one write and one fill) and larger blocks by three or more | at most 40 cycles a group | 32.9 cycles a group (virus, three-group blocks, reuse 3); under sender streams with a write and a fill a job 37.7 (one group, reuse 5), 36.8 (virus, one group, reuse 5), 38.5 (two groups, reuse 3) to 34.5 (eight groups, reuse 3); with one of each a block 34.0 (one group, reuse 4) and 35.2 (two groups, reuse 3). Outside the condition: 41.7 (one group, one of each a block, reuse 3), 41.8 and 40.5 (one group and one virus group, one of each a job, reuse 4), 48.1 (four virus groups, reuse 2) | met under the condition | `signoff` bench, `bench_group_cycles` (tile-signoff-5); `scripts/throughput.sh`, run throughput-2 (runs/throughput.rst) |
| fill latency, no contention | at most 6 cycles | 5 cycles | met | `scripts/fill_latency.sh` |
| each lane's 24-bit accumulate in one cycle | one cycle at 1.125 GHz, no exception | worst loop path g_lane[1].u_lane.accumulator[9] to accumulator[23], +46.0 ps at SS; no exception, false or multicycle path touches the 288 loop registers | met | `scripts/accumulate_loop.tcl` on the tile's final netlist and SPEF, own-checks-14 |
| tile setup and hold at 1.125 GHz, SS/TT/FF, extracted, `func` and `shift` | 0 ps | setup +8.1 ps (SS), hold +10.2 ps (FF), +20.9 ps (TT), +30.7 ps (SS), after 139 threshold swaps by the ECO and no hold cell (the repair after global route works to 20 ps of hold) | met | `signoff` slack, tile-signoff-12 (the same figures as tile-signoff-11) |
| cluster setup at 1.125 GHz, extracted, `func` and `shift` | 0 ps | +15.0 ps (SS; u_ingress.bank0[2] to staging bank 3's wd_in[14]), +131.3 ps (TT), +189.9 ps (FF); `shift` +533.2 ps (SS); after 94 cells moved to LVT by the ECO | met | `signoff` slack, clean-2 (cluster-signoff-14: +16.6 ps) |
| cluster hold, extracted | 0 ps | +38.0 ps (SS), +30.4 ps (TT), +17.1 ps (FF), with no hold cell placed by the ECO | met | `signoff` slack, clean-2 |
| flat timing across the hierarchy, `func` and `shift` | 0 ps | setup +8.1 ps (SS, `func`; inside the tiles), hold +10.2 ps (FF) and +29.2 ps (SS); across the tiles' boundary setup +42.6 ps (SS) and hold +19.9 ps (FF) | met | `scripts/flat_timing.sh` on the hand-offs of clean-2 (own-checks-16) |
| tile clock tree | port registers within 44 ps of the mean, clock-pin slew at most 60 ps (TT) | 22.2 ps (SS), 45.3 ps | met | `signoff` clocks, tile-signoff-12 |
| cluster clock tree | as the tile | 32.6 ps (SS), 23.6 ps (TT); mean insertion 467.9 ps at SS, the top's registers balanced to the tiles' | met | `signoff` clocks, clean-2; 51.8 ps and 174.3 ps with the builder's tree in cluster-signoff-4 |
| routing, DRC, LVS, grid | clean | both levels: no router marker, no judged marker of the deck on its sample of windows (tile 44 of 220, cluster 246 of 1,230), LVS (traced) and grid pass on the hand-off layouts | met | `signoff` routing, drc, lvs, grid; clean-2 |
| layout rules over the whole die that the deck does not read there | no marker | W.3 widths on M4 to M7 and short-edge gaps on M2, M3, M8 and M9: no marker in either hand-off layout; on the flow's streams M3.S.2 had 1,555 (tile) and 8,035 (cluster) markers, all beside the grid's M3 pads | met | `scripts/layout_gaps.py`, clean-2; runs/layout_rules.rst |
| tile static IR drop at 1 x virus power | 0.8% | 0.37% (2.32 mV), at 36.2 mW | met | `signoff` ir, tile-signoff-12 |
| cluster static IR drop at 1 x virus power | 1.6% | 1.40% (8.84 mV), at 192.7 mW | met | `signoff` ir, cluster-signoff-14; runs/cluster_ir.rst |
| per-rail IR maps at 1.25 x virus power | 3% per rail, tile and top together | tile 0.46% on each rail; top 1.73% (VDD), 1.75% (VSS); sums 2.19% and 2.21% | met | `scripts/ir_maps.sh` on the voltage files of clean-2's sign-off runs (own-checks-16; the same figures as own-checks-14), runs/mxu_tile_ir_vdd.png, runs/mxu_cluster_ir_vdd.png and the VSS maps |
| port buffers | a buffer at each switching port | every port buffered at both levels | met | `signoff` electrical |
| slew | Liberty's limit (320 ps at SS) | tile: none over, worst 279.5 ps (SS), after the repair after global route aimed at 80% of the limit (five pins up to 328.5 ps without it, tile-signoff-10); cluster: none over, worst _23345_/B 299.5 ps (SS; clean-2) | met | `signoff` electrical, tile-signoff-12, cluster-signoff-14 |
| tile die area | at most 22,200 um2 | 19,849.9 um2 (197.1 x 100.71 um) | met | `signoff` goals, `scripts/utilization.tcl` |
| tile utilization, outline | 53% placed, 2:1 | 52.5% placed, 55.5% at the end; core 2.000:1 (192.78 x 96.39 um) with 2.16 um margins | met | `scripts/utilization.tcl` |
| pins | tile: north edge, pin order, clock in the middle; cluster: NoC north, register port west, tiles facing the spine | tile: 365 in order on M5; cluster: all pass | met | `scripts/pin_check.tcl` |
| SLVT share | at most 35% of cells | 0.0% on both levels | met | `scripts/slvt_share.py` |
| full scan | every flip-flop on a chain, synchronizers aside | tile 6,439 of 6,440 (99.98%; the tile's reset register is kept off); top 5,202 of 5,214 (12 synchronizer stages off); chains of 1,609 and 1,610 in the tile, 1,292 to 1,293 and 33 at the top | met | `scripts/dft_report.py` on both final netlists |
| clock gating | registers behind a clock gate | tile 4,270 of 6,440 (66.3%, 70 gates); top 4,507 of 5,214 (86.4%, 53 gates, three of them the result bank's gate and its two clones; none on `reg_clk`) | recorded | `scripts/dft_report.py`, own-checks-14 |
| scan shift through every chain | no wrong bit | tile: four chains; cluster: all 21 chains | met | `scripts/scan_shift.sh` on both final netlists |
| memory BIST on the final netlists | all 22 macros collared and reached by the BIST engine and controller | 22 collars connected, 4 in each tile and 6 at the top; the bench's BIST test passes on both final netlists (gate-level items final/test=bist), with results in the cluster's u_bist.u_result and each tile's bist_fail; the BIST run carries the SRAM models' faults (`+test=bist +sram_fault`): the eight macros of tiles 1 and 3 report failed with their first failing row and the other 14 pass, at RTL and on both netlists | met | `scripts/dft_report.py`; `signoff` gatesim, tile-signoff-12 and cluster-signoff-14, and with the faults run mutants-2 |
| channel between tiles | at most 12 um | 5.41 um at the end | met | `scripts/channel_width.tcl` |
| tile cells | 52,000 planned (26,000 estimated); the size check allows 78,000 synthesized logic cells | 35,430 synthesized logic cells (39,064 cells with buffers and ties), 44,429 placed at the end | met | `signoff` size and placement, tile-signoff-12 |
| top cells of its own | 32,000 planned (16,000 estimated); the size check allows 48,000 synthesized logic cells | 20,606 synthesized logic cells (22,611 with buffers and ties), 33,419 placed at the end (8,298 LVT, 25,121 RVT) | size met; final count recorded | `signoff` size, cluster-signoff-14; `scripts/slvt_share.py` |
| power on the virus workload (SS) | none set | tile 36.2 mW; cluster 192.7 mW, of which its macros (the four tiles, each counted with the 36.21 mW of the tile's own run, and the six staging SRAMs) 182.7 mW | recorded | `signoff` power, tile-signoff-12 and cluster-signoff-14 |
| mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 (cluster), 28 of 30 and 17 of 20 (tile); the seven survivors, with what each changes and why the bench does not see it, in runs/mutants.rst | met | `signoff` mutants, run mutants-2 (commit aa118ab) |
| coverage | 90% of lines and branches | 100% and 100% at both levels | met | `signoff` coverage, run mutants-2; in CI |
| project checks seen to fail | each on a planted fault | 15 of 15 caught (the two layout faults in a run of their own) | met | `scripts/check_faults.sh`, runs/own_checks.rst |

## What is closed and what is open

Closed: the interface and specification, the reference model, the RTL of both levels at full size (frozen at commit 7b45d06), the testbench with its twelve runs (the BIST run on faulty macros in tiles 1 and 3), mutants and coverage at both levels (coverage runs in CI), the four-state reset check, the fill-latency probe, constraints for `func` and `shift`, scan stitching with every chain shifted through both final netlists, and both levels on the current flow. The tile was rebuilt from an empty build/ (hand-off 1 h 1 min after its synthesis started, views byte-identical to the committed ones) and signed off in tile-signoff-12. The cluster was built on the committed tile views and signed off in cluster-signoff-14. Both runs used `--record`, and the project's checks on both hand-offs passed (own-checks-14, 14 of 14, flat timing included). `signoff/pending` is empty. Every project check had been seen to fail on a planted fault (runs/own_checks.rst), and `scripts/throughput.sh` on a case with no stream file and on one with no figure (runs/throughput.rst); `scripts/cell_growth.py` is a record, not a check, and was seen to stop on an empty netlist. `make -j4 handoff` on those hand-offs wrote the cluster's LEF and Liberty views and each level's manifest of 11 files (run handoff-14, 11 min 53 s). CI passed on commit 3d0f032 (9 of 9, 12 min 1 s), and `.ci/run` in a clean clone of commit 17cefb2 with an empty HOME passed 9 of 9 in 8 min 34 s.

Closed since: `make signoff` from a clean clone of commit 5379957 and an empty build/ passed at both levels with all project checks (run clean-1, 2 h 27 min). Two earlier attempts, on commits 66fa126 and 36c96d7, had been cut off by a restart of the machine and by a machine with 2.0 GHz cores, on which the tile alone took 4 h 13 min (runs/tile_route.rst).

Closed since: release 1.0 (below), now withdrawn.

Closed since: the layout faults that sign-off did not show. The cluster's north pins broke M7.W.3 (0.064 um on M7) and now have M7's minimum width. The supply grid's M3 via-array pads broke M3.S.2 beside router wires at both levels, and the hand-off layouts carry them 38 nm tall. `scripts/layout_gaps.py` measures the W.3 widths of M4 to M7 and the short-edge spacing rules of M2, M3, M8 and M9 over the whole die and passes on both hand-off layouts; it fails on its generated bad case and on both planted layout faults (runs/layout_rules.rst, runs/own_checks.rst). Both levels were rebuilt from an empty build/ and signed off on the new layouts (run clean-2), and the project's checks passed on them (own-checks-16: 18 of 18 in the tally, both levels' verdicts and 16 checks, `scripts/layout_gaps.py` on both layouts among them). `.ci/run` in a clean clone of commit 4114b03 with an empty HOME passed 11 of 11 in 15 min 14 s, beside two sign-off runs.

Open: the `drc` check of each level stands in `signoff/pending` with a `tool:` reason, since the deck reads a sample of the die's windows and drops short-edge markers; the project's own check stands in for those rules alone, and no run of the whole deck over a whole die exists. No target is unmet; the weaknesses listed below stand, among them seven mutant survivors that no test answers.

The clock tree's row has left `signoff/pending`. The builder's tree missed both limits (51.8 ps of port skew at SS, 174.3 ps of clock-pin slew at TT; cluster-signoff-4), and three designed trees for the 51 clock gates each missed. The cause read on it was leaf buffers legalized off the staging SRAMs up to 135 um from their registers, and registers paired by grid point rather than by place. The tree step (`flow/mxu_cluster/clock_trees.tcl`) now builds the free register tree and the 12 gated trees over 45 ps again below the builder, halving registers by place to equal depth, keeping buffers off macros, balancing leaves within each tree and every tree to the latest, and takes out the builder's 67 balancing buffers. Routed, it passes sign-off's check: 29.3 ps of port skew (limit 44.4) and 25.2 ps of clock-pin slew (limit 60), with 504.5 ps of insertion at SS against 693 (cluster-clocks-7; runs/cluster_clock_tree.rst records each step's estimate and its global route).

Weaknesses found and listed: the wider M3 pads exist in the hand-off layout alone, not in the database, so a layout streamed again from `final.odb` breaks M3.S.2 beside them, and the extraction does not see the 4 nm of metal; `scripts/layout_gaps.py` does not measure M1, the tip and run-length rules of M4 to M7 (S.3 to S.5), which the router also breaks in the flow's own gcd design, or spacing between two long edges outside the deck's windows; a run of the flow's whole deck over the tile's die was stopped unfinished (runs/layout_rules.rst), so other rules outside the windows are unjudged; the manual names no rule for two short edges of which one is under 24 nm and the other 24 to 36 nm, and the check applies 27 nm (S.3) there. seven mutants survive the bench (five at the tile, two at the cluster; runs/mutants.rst gives each with what it changes and why the bench at the ports does not see it), and none of them was answered by a test; until commit 183fecb the bench had never given BIST a faulty macro, and three survivors of the release runs lay in the fail recording of the collars. The throughput condition rests on measured streams of two sender forms (run throughput-2); streams between them and reuses above six were not measured. the cluster's tree step balances its trees on placement parasitics with the flow's M5 clock-wire setting, which read the worst port register 28.6 ps from the mean where the global route of the same tree read 51.7 ps (cluster-cts-9, cluster-grt-11), so a balanced tree is judged only after global route; halving the register skew did not lower the hold buffers the tree step places (3,587 and 3,346 against 3,343): nine in ten sit on scan links between two clock leaves, since the chains are stitched before the tree (`scripts/hold_buffer_links.tcl`), and a trial that ordered the chains by leaf (`scripts/scan_reorder_trial.tcl`, runs cluster-cts-11 and cluster-grt-13) cut them to 1,051 after the tree but left 7,937 hold cells after global route against 8,099, because the repair there, at its 25 ps hold margin, needs a cell on most scan links inside a leaf as well; the hold cells are thus set by the margin that covers the up to 30 ps by which hold moves between global route and extraction, whose cause was not read. A database written by the session that had extracted it failed sign-off's routing check with some 28,000 markers and lost 8 shapes from its GDS (cluster-eco-6), so the setup step after the ECO extracts in a session of its own; what the extraction changed in the database was not read. The repair after global route reports far fewer hold buffers (RSZ-0032: 14) than it places (4,753 in cluster-grt-12, counted in the database); the records count them in the database. scripts/signoff.sh counted a level as passed on the sign-off command's exit status, which is 0 on SIGNOFF OPEN too, so the tally of the cluster-signoff-4 run read 16 of 16 passed with the cluster open; it now needs a last line of SIGNOFF PASS (runs/cluster_route.rst). The ECO's incremental detailed route on the cluster left 573 markers on clock nets where the tile's same step routed clean, and its cause was not found; the cluster's ECO now routes the whole level again instead. The repair after global route stalls on the egress output register (u_egress.out_data[101], +4.5 ps against its margin), whose res_out_ready input also carries the NoC inputs' extra 30 ps. The global router shuts the top routing layer over a block that obstructs the layer below, which the cluster works round by giving it M8 at no capacity (runs/cluster_route.rst); the sign-off IR solver draws a hardened block's whole current at the middle of each of its supply-pin shapes, so the top's grid is sized for that model (runs/cluster_ir.rst); the cluster carried 7,712 hold cells on the earlier tree, 59% of what the flow added, most of them set by the hold margin of the repair after global route (above); the ID register's lane field comes from a parameter that must equal the tile's LANES; signoff's mutant flow misreads writes through a variable indexed part-select, so the RTL avoids that construct; on a machine with 2.0 GHz cores a build of both levels from a clean checkout takes longer than a working session (the tile alone 4 h 13 min), and the router's time for the same input varied from 43 min to 1 h 55 min between machines. The tile's views give the delay arcs from the clock pin to the outputs as the model writer wrote them, at an ideal transition on the clock pin: at the tile's 4_cts a 100 ps edge there made every output 12.6 to 15.6 ps later at SS, so setup out of a tile is read about 0.16 ps better than flat timing for each ps of transition at its clock pin, and only flat timing judges it; a first attempt at tables for those arcs read hold 3.8 ps better than flat timing on the small block and was not kept (runs/timing_views.rst). Writing the three views with their check tables takes about 10 minutes a corner at the tile. The resizer's hold repair backs out a buffer that grows its driver's slew by a fifth or moves the design's worst setup slack while below the setup margin, and its pass limit is read only after a whole sweep of the endpoints, so the repair after global route ends after one sweep (82 min in cluster-grt-16) with u_bist.u_result.q[69] at -14.9 ps; `flow/hold_mend.tcl` mends such endpoints in the ECO by hand, and was run only on a scratch copy of the tile (the ECO of cluster-eco-8 met its margin without it). The useful-skew step of the ECO bounds a buffer's shift by 20 ps ahead of measuring it, since taking a clock buffer out again broke the timer; on the extraction of cluster-drt-5 that bound held back leaves that a measured shift of 16 to 20 ps would have let through. The ECO's repeater step places a repeater halfway between a driver and its far loads, or at the nearest edge of a macro under that point, and keeps it on an estimate of its two nets; in cluster-eco-9 it took a second repeater out again, and the one kept gave +14.3 ps on that estimate and +10.3 ps at sign-off. The port delays count from the register that at_mean_arrival finds nearest the mean, so the choice moves with the parasitics in the session: a flow step that sources the constraints before its extraction times the NoC ports against another register than sign-off does (16.5 ps apart in cluster-eco-8). The cluster's ECO routes every signal wire again even when it adds no cell (cluster-eco-11: 96 threshold swaps, no cell, 32 min of route), since ECO_REROUTE_ALL = 1 does not look at what changed, although a swap between flavors keeps footprint and pins. The markers that the ECO's route left after 230 hold cells in cluster-eco-10 were never read; cluster-eco-11 added no cell and routed clean, so their cause stays unknown. The tree step clones only gates whose registers span more than 200 um, which is the result bank's alone; the egress queue and register port gates span up to 163 um and keep one tree each. Its repeaters serve a far sink that is a net's only sink or a split group's buffer, not a far sink among several, and the builder's own leaves stand up to 113 um from their parent buffer (cluster-cts-15).

## Releases

### 1.1, 2026-12-26, commit 909c28d (tile run on f9ccfb7, cluster run on 76ef888)

- Layout: the hand-offs of run clean-2 (commits 6582b75 to 76ef888), with the hand-off layouts `build/LEVEL/layout.gds`: the cluster's north pins 0.032 um wide and the supply grid's M3 pads 38 nm tall. `scripts/layout_gaps.py` finds no marker in either layout over the whole die. The project's checks passed on them (own-checks-16, 18 of 18), and `.ci/run` passed on 4114b03 (11 of 11).
- `signoff run signoff/mxu_tile.toml --release`: SIGNOFF PASS, 30 checks passed, not applicable: frozen, antenna, levels, faults; about 21 min.
- `signoff run signoff/mxu_cluster.toml --release`: SIGNOFF PASS, 30 checks passed, not applicable: frozen, antenna, rebuilt, faults; about 46 min beside other runs.
- Figures of those runs: setup +8.1 ps (tile) and +15.0 ps (cluster), hold +10.2 ps and +17.1 ps; 36.2 mW and 192.7 mW on the virus workload; 39,064 and 22,611 synthesized cells; mutants 28 of 30 and 17 of 20 (tile), 28 of 30 and 20 of 20 (cluster), with the seven survivors of runs/mutants.rst.
- The `drc` check of each level has a `tool:` row in `signoff/pending`, under which nothing failed; the deck read 44 of the tile's 220 windows and 246 of the cluster's 1,230. `signoff run signoff/mxu_cluster.toml --only drc --seed 4` on the same cluster layout also passed (run drc-seed4-1: 3 of 3 items, 246 windows, 4,618 s beside other runs); which windows that seed draws was not read.
- Run release-6; the check lines are in runs/release.rst.

### 1.0, 2026-12-26, commit 17cefb2 (withdrawn)

Withdrawn: the layout of clean-1 broke M7.W.3 at the cluster's 390 north pins and M3.S.2 beside the supply grid's M3 pads of both levels, outside what the sign-off deck reads (see the status above and runs/layout_rules.rst).


- Layout: the hand-offs of run clean-1, `make signoff` from a clean clone of commit 5379957 with an empty build/ (2 h 27 min 11 s on the 15-core 2.45 GHz machine). No file under rtl/, constraints/, flow/, views/ or signoff/ changed from 5379957 to 17cefb2. The project's checks passed on the same tree and hand-offs (own-checks-15, 14 of 14), and `.ci/run` passed on 17cefb2 (9 of 9, 8 min 34 s).
- `signoff run signoff/mxu_tile.toml --release`: SIGNOFF PASS, 30 checks passed, not applicable: frozen, antenna, levels, faults; 16 min 11 s.
- `signoff run signoff/mxu_cluster.toml --release`: SIGNOFF PASS, 30 checks passed, not applicable: frozen, antenna, rebuilt, faults; 27 min 40 s.
- Figures of those runs: setup +8.1 ps (tile) and +16.6 ps (cluster), hold +10.2 ps and +16.3 ps; 36.2 mW and 192.75 mW on the virus workload; 39,064 and 22,611 synthesized cells; mutants 28 of 30 and 17 of 20 (tile), 28 of 30 and 20 of 20 (cluster), with the seven survivors of runs/mutants.rst.
- Run release-5; the check lines are in runs/release.rst.

## Use

The project needs the machine's installed tools: the `signoff` command (the project's sign-off; nothing here wraps or copies it), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys, OpenROAD, Verilator 5 and Icarus Verilog 13.

    make ci            # the checks of every landing (the test command)
    make check-rtl     # four-state reset check and fill-latency probe
    scripts/throughput.sh  # cycles a group of the RTL on the throughput_ sender streams (Verilator)
    make tile-route    # tile through detailed route into build/
    make tile-eco      # the tile's ECO (threshold swaps, then hold cells within 8 ps), its final report and GDS
    make views         # the tile's LEF and Liberty for the top into build/mxu_tile/views, one corner a session, check arcs derated and tabled
    make views-commit  # copy those views over views/mxu_tile, the committed views that the cluster is built on
    make tile-handoff  # final layout, netlists, parasitics and SDC under build/mxu_tile; layout.gds is the flow's stream (final.gds) with the grid's M3 pads 38 nm tall (flow/gds_pads.py)
    make cluster-cts   # cluster through its clock tree, on the tile's views
    make cluster-route # cluster through global and detailed route
    make cluster-eco   # the cluster's ECO (threshold swaps and repeaters to 15 ps of setup, hold cells, then the whole level routed again), its final report and GDS (with the tiles' GDS)
    make handoff       # both levels' final files and views under build/LEVEL, and build/LEVEL/manifest.txt
    make signoff       # every level handed off, then the sign-off command and the project's checks (one make run, SIGNOFF_JOBS=6 jobs)
    OWN_CHECKS_ONLY=1 scripts/signoff.sh   # the project's checks alone, on the hand-offs and sign-off runs in build/
    scripts/signoff.sh level mxu_tile      # one level's sign-off, its verdict into build/checks (make signoff's step)
    signoff run signoff/mxu_cluster.toml --only design,bench --out build/signoff/bench
    python3 scripts/layout_gaps.py build/mxu_cluster/layout.gds   # W.3 widths and short-edge gaps over the whole die
    CHECK_FAULTS_ONLY=layout scripts/check_faults.sh          # the layout faults planted in copies of the hand-off layouts

`build/` is scratch and is not committed. Each flow stage reruns when the content of its inputs changes. `make ci` runs the sign-off command's lock, design, bench, coverage and mutants checks at both levels, the project's RTL checks, the test of the views' check arcs (`scripts/view_checks_test.sh`), the tests of the layout measurement and of the pad step (`scripts/layout_gaps_test.sh`, `scripts/gds_pads_test.sh`), the tile's flow through global placement with the floorplan check, and `signoff run --early` at both levels. `make signoff` runs as one make run of SIGNOFF_JOBS jobs (the flow's own make one step at a time under it): the cluster is built on the tile's views as committed in `views/mxu_tile`, so both levels' stages run side by side; the tile's views are written again from its final database, and the tile's `signoff run` (its `rebuilt` check) holds them equal to the committed ones; the tile's `signoff run` starts once its hand-off and views are written, beside the cluster's stages, the cluster's starts after both the tile's run and its own hand-off, beside the cluster's views, and `scripts/signoff.sh own` then runs the project's own checks and the tally over both levels' verdicts and its own checks (scan shift, flat timing, SLVT share, utilization, channel width, pin order and sides, per-rail IR maps, the four-state reset check, the fill-latency probe and `scripts/layout_gaps.py` on both hand-off layouts), one line a check.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the cluster testbench and the project's own models of the two SRAM macros |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tests/` | generated cases and the testbenches of the project's own checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | ORFS configuration and the project's hooks, the pin-order files, and `gds_pads.py`, which writes the hand-off layout from the flow's stream |
| `scripts/` | the project's own checks and their tests, and reports that are not checks (`cell_growth.py`; `clock_leaf_distance.tcl` and `clock_leaf_move_trial.tcl`, run on a tree database inside the flow's environment) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table, run records and layout pictures |
| `views/` | the tile's LEF, Liberty and register latencies that the cluster is built on; generated by `flow/views.tcl` (`make views`, `make views-commit`) and held equal to the rebuilt ones by sign-off |
