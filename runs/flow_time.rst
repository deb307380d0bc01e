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
