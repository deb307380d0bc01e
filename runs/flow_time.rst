Flow time: what a clean `make signoff` costs on this machine
============================================================

`make signoff` from a clean checkout must end within a working session, which
ends at eight hours. This record gives the time of each stage, what was changed
to shorten the run, and the runs that judge the changes. Machine: 15 cores of
2.0 GHz (Xeon, KVM), 47 GB of memory, no swap.

Stage times before (runs of the flow as signed off)
---------------------------------------------------

Read from the flow's logs (`Elapsed time` lines and file times). The tile's run
was the clean run of commit 36c96d7 (tile-grt-6, tile-drt-6, tile-eco-6); it
shared the machine with a scratch cluster build (cluster-grt-14). The cluster's
stages were run in steps (cluster-cts-12, cluster-grt-16, cluster-drt-5,
cluster-eco-9, cluster-signoff-13, handoff-13)::

   stage                         tile                    cluster
   synthesis                     2 min                   1 min
   floorplan                     2 min                   2 min
   placement                     11 min                  14 min
   clock tree                    6 min                   16 min
   global route                  13 min 29 s             1 h 40 min (repair 75 min)
   detailed route                1 h 45 min (10 threads) 1 h 25 min (14 threads)
   fill and final report         5 min                   8 min
   ECO (swaps, hold, route)      about 1 h 10 min        1 h 31 min (every wire again: 1 h 20 min)
   ECO's final report            6 min 24 s              5 min 29 s
   views, three corners          about 10 min (side by side)  55 min (one after another)
   sign-off command              37 min (-j 4)           39 min (-j 14)
   project checks                                        10 min

In sequence, as `make signoff` then ran them (the tile, its sign-off, the
cluster, the cluster's views, the cluster's sign-off, the checks), that is
about 10 h: the tile 4 h 13 min to its views, the cluster about 6 h after them.

Latency and arcs of the tile's views before its ECO
---------------------------------------------------

Whether the cluster could start on views of the tile written before the tile's
ECO was read on the databases of tile-drt-6 and tile-eco-6 (run tile-views-7,
`flow/views.tcl` on the base variant's 6_final, each corner a session of its
own, into a scratch folder):

- the mean register latency is the same to 0.1 ps at SS, TT and FF
  (262.5, 196.7 and 160.2 ps);
- 1,405 lines of each Liberty file differ: the check arcs of the tile's inputs,
  by up to 37.9 ps (setup of scan_in[3] at SS) and 33.5 ps (its hold), where
  the ECO's 82 hold cells sit. A cluster built on them would be repaired
  against input checks up to 38 ps off the final ones, so it does not start
  before the tile's ECO.

The same latency read on placement parasitics (a scratch script with the
views' constraints, SS) was 277.6 ps at the tile's 4_cts and 277.7 ps at its
5_1_grt, 15.1 ps above the extracted 262.5 ps, so the cluster cannot start on
views of the tile's tree either without moving its tiles' clock 15 ps.

Changes
-------

1. `make signoff` runs as one make run with jobs side by side (commit d9859a9):
   the tile's sign-off beside the cluster's stages, the cluster's views beside
   its sign-off. No stage's input or result changes. Gain: about 37 min (the
   tile's sign-off) and about 45 min (the cluster's views).
2. Cluster: the tree's hold repair works to the margin of the repair after
   global route (HOLD_SLACK_MARGIN 25 and the NoC inputs' 30 ps, branch
   commit 0c99c46). The repair after global route finds fewer endpoints and
   places far fewer cells through the incremental global route.
3. Cluster: the ECO routes the touched nets first and the whole level again
   only if markers remain (ECO_REROUTE_ALL = incremental-first, same commit).
4. Tile: the repair after global route works to 20 ps of hold
   (GRT_HOLD_SLACK_MARGIN), so that the routed tile keeps the ECO's 8 ps and
   the ECO needs no second route; detailed route on 14 threads (branch commit
   f4772b3).

Runs on the changes
-------------------

cluster-cts-13, cluster-grt-17 and cluster-drt-6: the cluster from its clock
tree on branch commit 0c99c46, in a build of its own, on the views of
tile-views-6, beside the tile's run below.

- Clock tree: 15 min 16 s (16 min before). The repair found 7,265 hold
  endpoints (margin 25 ps) and took 505 s; the delay-cell rounds added 17.
  Setup on placement parasitics -51.3 ps (-43.8 before).
- Global route: 58 min 5 s (1 h 40 min before). The repair found 1,898 hold
  endpoints (4,319 before) and took 2,078 s (4,496 s), ending with setup at
  -12.7 ps on its own figure (u_egress.out_data[107]) and hold at -35.6 ps on
  u_bist.u_result.q[74] (-14.9 ps on q[69] before), which the ECO mends.

tile-grt-7 and tile-drt-7: the tile from its global route on branch commit
f4772b3.

- Global route: 25 min 19 s (13 min 29 s before). The repair found 2,402 hold
  endpoints at its 20 ps margin, took 766 s, and ended at +18.7 ps of hold
  (u_crossbar.sum_q[6]), 1.7% more cell area.
- Detailed route (14 threads): first iteration 15 min 28 s (24 min 11 s on
  10 threads before) and 17,999 violations after it.
- Detailed route (14 threads, beside the cluster's): iterations 1 and 2 took
  24 min 25 s and 22 min 51 s (3,828 and 3,370 violations); the router had
  reached 9 violations when the machine was replaced, which stopped both runs
  and emptied the build folder. Neither run reached its ECO.

The cluster's detailed route on 14 threads beside the tile's took 39 min 14 s
for its first iteration (16,012 violations); both routers together used up to
38 GB of the machine's 47 GB.

5. The cluster is built on the tile's views as committed in ``views/mxu_tile``
   (LEF, Liberty at SS, TT and FF, and the mean register latency of each
   corner), so that its stages no longer wait for the tile's. `make views`
   writes the views again from the tile's final database in the same run, and
   sign-off's ``rebuilt`` check at the tile holds them equal to the committed
   ones (Liberty figures within 1% or 0.5 ps); `make views-commit` copies the
   written views over the committed ones after a change to the tile. Each view
   opens with a comment naming its generator. With the two levels side by side
   the run's length is set by the cluster alone: its stages took about 4 h 50
   min in the runs above, with the tile's (about 3 h to its views and 37 min of
   sign-off) beside them.

Runs on a 15-core 2.45 GHz machine (AMD EPYC, 47 GB), from an empty build folder
----------------------------------------------------------------------------------

These runs started from an empty build folder on a new machine.
Branches flow-time and flow-time-tile were merged into main (commit 02301eb,
with change 5 in 92428df).

Tile, from an empty build/ (tile-grt-8, tile-drt-8, tile-eco-7,
tile-views-8, tile-signoff-10; flow of commit 92428df):

- synthesis to the tree 13 min 50 s; global route 13 min 39 s, its repair
  line for line as tile-grt-7 on the other machine (2,402 hold endpoints, the
  same final +18.661 ps at u_crossbar.sum_q[6]); detailed route 39 min 4 s on
  14 threads (20.0 GB), clean; final report 2 min 40 s.
- ECO: setup -8.6 ps before, +6.1 ps after 116 threshold swaps; hold 11.9 ps
  met the 8 ps margin, so no hold cell and no second route: 5 min. Its first
  attempt stopped in the second swap round, where `get_cells -of_objects` took
  the port scan_out[0] on a path for a net's name (commit 9ea0e0d skips port
  pins).
- Views, three corners and the LEF side by side: 5 min.
- Sign-off (-j 4, 1,173 s): FAIL on electrical (five pins at 326.4 to
  328.5 ps against 320 at SS, all driven by SDFHx1 scan flops, which the ECO
  cannot swap) and on record (cell area 6,205.9 against 6,043.8 um2, the
  cost of the 20 ps hold margin); rebuilt failed only because the run
  copied the project before the views were committed.

Tile again from its global route with the repair's slew margin at 20%
(GRT_SLEW_MARGIN, commit 93a9dda; tile-grt-9, tile-drt-9, tile-eco-8,
tile-views-9, tile-signoff-11):

- global route 12 min 13 s (17 slew violations at the margin: 26 buffers on
  16 nets, 2 resized); detailed route 39 min 7 s (19.7 GB); ECO 139 swaps,
  setup -7.5 to +8.1 ps, hold 10.2 ps, no pin over the slew limit, no hold
  cell; views 5 min.
- Sign-off with --record (-j 4, about 20 min): SIGNOFF PASS, 29 passed,
  rebuilt 7 of 7 against the views committed from this run (commit
  6b10cf2): setup +8.1 ps, hold +10.2 ps, 6,209.4 um2 of cells, 36.2 mW.

From an empty build/ to a signed-off tile on this machine therefore takes
about 1 h 40 min (13 min 50 s + 12 min + 39 min + 3 min + 5 min + 5 min +
20 min), against 4 h 13 min to its views alone on the earlier machine.

The cluster on the current flow (cluster-cts-14, cluster-grt-18,
cluster-drt-7, cluster-eco-10): built from its synthesis in a worktree of
commit 327b286 with a build of its own, on the views of tile-views-8 and the
tile hand-off of tile-eco-7 (the views one tile run before the committed
ones), beside the tile's second run.

- Synthesis to the end of the tree in 17 min 24 s: floorplan 1 min 13 s,
  placement 7 min 20 s, tree 9 min 18 s (7,137 hold endpoints at the tree's
  25 ps margin, repair 355 s).
- Global route 1 h 11 min 39 s: the setup repair ended at -45.2 ps on its own
  figure (u_ingress.writing; 152 endpoints, TNS -3,691) and the hold repair
  found 2,909 endpoints and ended one sweep at -75.2 ps (u_bist.u_result.q[149],
  TNS -3,315), where cluster-grt-17 on the views of tile-views-6 had ended at
  -12.7 ps and -35.6 ps.
- Detailed route 40 min 30 s on 14 threads (21.1 GB), clean; final report
  4 min 36 s: setup -63.3 ps, TNS -4,979.
- ECO (started 2 h 19 min after the cluster's synthesis): 231 cells to LVT
  (setup -63.3 to -34.5 ps), four repeaters (to -6.9 ps), two leaves clocked
  15.8 ps later, 230 hold cells (hold -33.9 to +8.0 ps at FF on its estimate),
  458 nets routed again (incremental first, DRT-1231 on one pin, whose net was
  routed again).

Read on the routed database before the ECO (a scratch session with the
extraction of cluster-drt-7 and the flow's constraints): the worst setup
endpoints are the BIST result registers u_bist.u_result.q[147] to q[162]
(-60.7 to -63.3 ps at SS). The worst path launches at u_bist.tile_done[3],
whose clock arrives at 633.8 ps, 76.0 ps after the result register's
(557.8 ps), and runs through two OR4, three hold buffers that the repair
after global route put on it (hold16754, hold16755 and hold15706, 116 ps
together) and 218 ps of placement buffers and wire. The worst hold
endpoints at FF are the same bank's other bits (q[149] -31.7 ps, q[145]
-27.8, q[170] -19.9, q[174] -14.8) and u_return.g_tile[0].u_response.q[89]
(-13.2 ps), reached from the tiles' outputs. The bank's D inputs thus carry
a late-launched setup path and an early-arriving hold path at once, and the
hold buffers that the repair after global route puts on their shared gates
cost the setup path. A fix moves the launching registers' clock (the
tile_done registers earlier) rather than adding delay to the shared gates; it
was not tried in this session.

The ECO's incremental route (change 3) did not converge: 196 markers after
its 20 iterations (78 shorts, 72 end-of-line keep-outs, 35 spacing, on signal
and supply nets), so the ECO destroyed every signal wire (39,385 nets) and
routed the level again from its guides, as before the change. The incremental
attempt cost about 20 min; the cluster's configuration routes every wire at
once again (commit c24c0ba). That whole route went from 17,935 markers after
its first iteration to 4,056 and 3,257, and then stalled at 197, so the
markers come from the ECO's edits (230 hold cells, four repeaters, two
leaves clocked later) and not from the incremental mode. Most of the
incremental route's markers lie between x 140 and 210 um and y 100 and
140 um, on M2 to M5, among gated clock nets (u_regfile.u_scratch,
u_regport.u_core_rdata), signal nets and the supply rails; their cause was
not read. The ECO stops on any marker, so this run has no hand-off and no
sign-off.

Both levels on the committed tile views (15 cores of 2.45 GHz)
--------------------------------------------------------------

The build folder was empty at the start. The tile was built by make from
its synthesis to its views on the flow of commit 11450ad (tile-grt-10,
tile-drt-10, tile-eco-9, tile-views-10) while the cluster was built beside it
on the committed views, step by step, with the tree changes of commit f00e0e0
(cluster-cts-17, cluster-grt-20 in a worktree build, then cluster-drt-8 and
cluster-eco-11 in build/)::

   stage                         tile                    cluster
   synthesis to placement        about 10 min            6 min 48 s
   clock tree                    3 min 2 s               8 min 53 s
   global route                  9 min 11 s              28 min 34 s (cluster-grt-20)
   detailed route                32 min 34 s (14 threads) 35 min 7 s (14 threads, 20.3 GB)
   final report                  2 min 20 s              3 min 2 s
   ECO with its final report     about 6 min (swaps only) 41 min (96 swaps, every wire again in 31 min 46 s)
   views, three corners          5 min 16 s (side by side) not run
   sign-off command              22 min 11 s (-j 3)      16 min 39 s (-j 14)
   project checks                                        5 min 13 s (own-checks-14)

The tile reached its hand-off 1 h 1 min after the start of its synthesis, and
its views were byte-identical to the committed ones. The cluster's detailed
route ended after 35 min with no marker, and its ECO found no hold endpoint
within its 8 ps margin (hold +16.3 ps at FF, +36.1 ps at SS), moved 96 cells
to LVT (setup -15.1 to +16.1 ps) and added no cell. It still destroyed and
routed every signal wire (34,847 nets), because ECO_REROUTE_ALL = 1 routes
the level again whatever the ECO changed; a swap between threshold flavors
keeps the footprint and pins and needs no new route, so those 32 min are spent
for nothing when no cell is added. The route ended with no marker. The
cluster took about 2 h 10 min from synthesis to its hand-off in these steps,
so with the tile beside it a `make signoff` from a clean checkout should need
about 3 h to the two sign-off runs; no such run was made in this session.

The clean run (clean-1)
-----------------------

`make signoff` from a clean clone of commit 5379957 with an empty build/ (the
flow above, both levels side by side) ended with exit status 0 after 2 h 27 min
11 s: the tile's sign-off passed after 17 min (started about 1 h 5 min in), the
cluster's after 26 min at -j 10 (beside its views), and the tally read 16
passed, 0 failed. The cluster's tree and global route repeated cluster-cts-17
and cluster-grt-20 line for line where compared, its ECO made the same 96
swaps with the same figures, and both final netlists are byte-identical to
the step-wise build's. The two detailed routes overlapped for about 15 min.
