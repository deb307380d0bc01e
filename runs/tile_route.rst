Tile route
==========

The 12-lane tile (RTL of commit b04a8eb, unchanged since) was taken from placement through a rebuilt clock tree, global route and detailed route to its final database and GDS.

Clock tree
----------

The first tree hung the four SRAMs on a macro branch of their own, which the tree builder delayed with 42 buffers to meet the registers, and the flow's hold repair then needed 4,890 buffers. The SRAM clock pins now leave the clock net before the tree is built and join the nearest register leaf after it (flow/pre_cts.tcl, flow/post_cts.tcl), and the hold repair may use the kit's delay cells (HB*), which the platform's list of unused cells otherwise bars::

   post_cts: u_activation0.u_macro clocked from clkbuf_leaf_3_clk_regs, 4.6 um away
   post_cts: u_index1.u_macro clocked from clkbuf_leaf_73_clk_regs, 20.9 um away
   final | 1 | 2900 | 0 | +3.0% | 10.007 | 0.000 | u_fill.response_data_q[18]/D

.. list-table::
   :header-rows: 1

   * - figure (SS, placement parasitics)
     - first tree
     - rebuilt tree
   * - delay buffers from the tree builder
     - 42
     - 27
   * - hold buffers from the flow's repair
     - 4,890
     - 2,900
   * - mean register clock arrival
     - 310.6 ps
     - 296.8 ps
   * - register arrival spread
     - 265 to 340 ps
     - 252 to 335 ps
   * - SRAM clock arrival
     - on the macro branch
     - 304 to 337 ps

Note that the tree was built with an earlier copy of flow/post_cts.tcl, which chose each SRAM's leaf without checking that the leaf drives registers. Every leaf it chose drives registers, so the present script gives the same result.

Global route
------------

The global router now keeps half of M2's tracks, 0.35 of M3's and 0.15 of M4 and M5 (flow/global_route.tcl), because M2 carried most of the first detailed route's end-of-line and short markers. Demand moved from M2 to M4 and M5, with no overflow::

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        260297   118121     45.38%    0
   M3        445768   166721     37.40%    0
   M4        459248   181975     39.62%    0
   M5        439646    63667     14.48%    0

The repair after global route ended at +0.22 ps of setup and +10.0 ps of hold with 132 more hold buffers.

Detailed route
--------------

On ten threads the router reached no violation in its ninth iteration, after 1 h 33 min::

   iteration   0      1     2     3    4   5   6   7   8
   violations  18278  3923  3280  288  26  6   4   4   0

The first iteration took 19 min 41 s (32 min 48 s in the first attempt, on six threads, with 21,106 violations). The routed tile has 309 mm of wire and 502,447 vias on M2 to M5. The four violations that stood longest were shorts and spacing faults on M2 to M4 near the tile's vertical centre line (x = 100 um), next to the clock nets of the lane queues, and the router's stubborn-tiles iteration removed them.

ECO and sign-off
----------------

The flow's final report read -13.4 ps of setup at SS over 10 endpoints, and sign-off agreed to the picosecond. It also found two pins 9 ps over their 320 ps slew limit and the four scan outputs without a port buffer. The resizer's repair on the routed database stops with a fault (signal 11 in the global router's database callback) whatever the parasitics source, so the ECO (flow/eco.tcl, make tile-eco) swaps thresholds only. An LVT cell has the RVT cell's footprint and pins, so the routing stands and only the final report and GDS are written again::

   eco: before, setup -13.4 ps, hold 0.3 ps
   eco: round 0, 20 endpoints within 5 ps, 98 cells to LVT, setup now -1.5 ps
   eco: round 1, 4 endpoints within 5 ps, 25 cells to LVT, setup now 5.8 ps
   eco: 2 pins over the slew limit, 1 drivers to LVT

Buffering the scan outputs in the same ECO needs new cells, and the incremental detailed route that followed reported DRT-1231 (no access point on u_unpacker.pair[16]/SE, a net it had not touched) with 137 violations at 40% of its first iteration. It was stopped, and the buffers are left to the next route of the tile, before global route, as the cluster already does.

A second try (a scratch copy of flow/eco.tcl, not committed) placed the four buffers with two sites of padding, locked every other cell, unrouted only the two nets of each buffer, and caught DRT-1231 to unroute that pin's net (net6851, the scan enable of u_unpacker.pair[16]) and route again in the same session. The first route stopped at 40% of its first iteration as before. The second one routed the whole tile again from its guides (18,215 violations after the first iteration, as many as the tile's first route) and stayed at 199 to 201 violations from the sixth iteration to the 56th, where it was stopped. The ECO results were put back to those of the threshold swaps alone, so the hand-off did not change. A route that frees the failing net's wires in a new session, or the buffers placed before global route, are what remain to try.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - before the ECO
     - after the ECO
   * - setup, func, SS
     - -13.4 ps (10 endpoints)
     - +5.8 ps
   * - hold, func, FF
     - +5.9 ps
     - +5.9 ps
   * - pins over the slew limit
     - 2
     - 0
   * - ports without a buffer
     - 4 (scan_out)
     - 4 (scan_out)
   * - power at SS, virus workload
     - 36.1 mW
     - 36.1 mW
   * - static drop at 1 x
     - 0.37% (2.33 mV)
     - 0.37% (2.33 mV)

With the pending list reduced to the port buffers and the run record, the whole run ends SIGNOFF OPEN (27 checks pass; antenna, frozen, rebuilt, levels and faults have nothing to judge). Every other check passes on the tile: routing with no marker, DRC, LVS (traced, since the kit has no LVS deck), gate-level simulation, equivalence, crossings, power and IR, corners and clocks (95 ps of skew, 268 ps of latency). The per-rail maps at 1.25 x (runs/mxu_tile_ir_vdd.png, runs/mxu_tile_ir_vss.png, scripts/ir_maps.sh on sign-off's instance power) read 0.46% on each rail, against 1.0%.

Scan-output buffers before global route
---------------------------------------

The four scan outputs now get their port buffers in the tile's global-route hook (flow/global_route.tcl, through flow/scan_out_buffers.tcl, which the cluster's hook shares), beside the pin and inside the core, before the global router runs. The tile was routed again from its clock-tree database, which did not change::

   scan_out_buffers: 4 scan outputs buffered
   final |       1 |      92 |        5 |      0 |     2 |    +0.0% |    0.264 |        0.0 |        0.0 |      0 | g_lane\[6\].u_lane.value_q\[10\]$_DFF_P_/D
   final |       0 |     113 |            0 |    +0.1% |  10.005 |   0.000 | u_command.full[1]$_SDFFE_PP0P_/SI

.. list-table::
   :header-rows: 1

   * - step
     - run tile-grt-3, tile-drt-3, tile-eco-3
   * - global route
     - 12 min 22 s, no overflow, 113 hold buffers in the repair after it (margin 10 ps)
   * - detailed route
     - 1 h 51 min on 10 threads, 17,702 violations after the first iteration and none at the end, 310 mm of wire, 508,588 vias
   * - threshold-swap ECO
     - 100 cells RVT to LVT, setup -12.2 ps before and +5.7 ps after, hold +1.2 ps (the ECO session's own timing)

The tile's tree and its repair put about 2,900 hold cells in (run tile-cts-3), most on scan paths between clock-gate branches, and the repair after global route 113 more. The chains are still stitched by location, not by clock-gate branch, since that would need the tile placed again.

Hold cells on the routed tile
-----------------------------

Flat timing costs a block 4 to 6 ps of hold, and the tile signed off at +2.8 ps (tile-signoff-3). The ECO now places hold cells on the routed database where worst hold is below the level's margin (8 ps for the tile; flow/eco_hold.tcl, sourced from flow/eco.tcl): it removes the fillers, opens an incremental global route, runs the resizer's hold repair with the setup margin kept, legalizes the new cells with every other cell locked, destroys the wires of the nets it touched, closes the global route, routes in detail on 10 threads and fills again. The tile was built again from an empty build/ by `make signoff` (commit ca2935f; synthesis to GDS in 1 h 33 min, detailed route 43 min, ECO 27 min), and its stages before the ECO repeated run tile-drt-3 and tile-eco-3 figure for figure::

   eco: after 100 swaps, setup 5.7 ps, hold 1.2 ps
   eco: hold before repair, slow 17.1 ps, fast 1.2 ps
   final |       0 |      82 |            0 |    +0.1% |   8.070 |   0.000 | u_fill.response_data_q[81]$_DFF_P_/D
   eco: hold after repair, slow 17.1 ps, fast 8.1 ps (parasitics of new nets estimated)
   eco: 82 hold cells added, 82 cells placed, 164 nets rerouted
   eco: detailed route ends with 0 violations

The router's nine iterations went 347, 314, 314, 32, 8, 2, 1, 1 and 0 violations; no DRT-1231 stop came, so the retry was not exercised. The whole sign-off run on this hand-off (run tile-signoff-4, `signoff run signoff/mxu_tile.toml -j 4` into a folder of its own, 15 min) ends SIGNOFF PASS with 29 checks passed: setup +5.6 ps (SS), hold +8.0 ps (FF), +11.7 ps (TT) and +17.2 ps (SS) in both modes, port registers 21 ps from the mean, clock-pin slew 45 ps, IR 0.37% at 1 x, 36.1 mW.

Where the tile's cells went between synthesis and the end (`scripts/cell_growth.py build/mxu_tile/synth.v build/mxu_tile/final.v`)::

   synthesis: 39068 instances
   final:     42188 instances
   added:     6754
     hold cells                      3095
     repair buffers                  2194
     clock tree                      1104
     port buffers                     356
     scan-output buffers                4
     other: load_slew                   1
   removed:   3634
     BUFx2                           3600
     ...
   kept:      35434 (resized or not)

The 3,095 hold cells are the tree's repair (2,900), the repair after global route (113) and the ECO (82). The 3,634 removed cells are synthesis buffers that the floorplan step takes out. The chains are still stitched by location, not by clock-gate branch, since that needs the tile placed again; it was not tried.


A build from a clean checkout on a slower machine
-------------------------------------------------

`make signoff` was started as one command in a fresh clone of commit 36c96d7 with an empty build/ (a link to a new folder under /var/cache), on a 15-core machine whose cores report 2.0 GHz. Its tile stages repeated the earlier clean build (tile-grt-4, tile-drt-4, tile-eco-4) figure for figure where the logs were compared: 113 hold buffers after global route; the router's first iteration at 17,702 violations and none after its eighth; the ECO's 100 threshold swaps (setup -12.2 to +5.7 ps in its own session), 82 hold cells (hold +1.2 to +8.1 ps at FF) and a route through 347, 314, 314, 32, 8, 2, 1, 1 and 0 violations. It took much longer: global route 14 min 35 s, detailed route 1 h 54 min 50 s on 10 threads (43 min before), the ECO 1 h 17 min (27 min before), and synthesis to the tile's views 4 h 13 min in all (runs tile-grt-5, tile-drt-5, tile-eco-5).

The whole sign-off run on that hand-off, `signoff run signoff/mxu_tile.toml -j 4` into a folder of its own while the cluster's stages went on (run tile-signoff-8, 2,502 s), ends SIGNOFF PASS with 29 checks passed and the same figures as tile-signoff-5 and tile-signoff-7: setup +5.6 ps (SS), hold +8.0 ps (FF), 36.1 mW, 6,043.8 um2 of cells; its `record` check found all 18 figures of runs/signoff.csv again.

Fourth build from an empty build/ (runs tile-grt-6, tile-drt-6, tile-eco-6)
-----------------------------------------------------------------------------

`make views tile-handoff` was started in a fresh checkout of commit 1d1fdab with an empty build/, on the same kind of 15-core 2.0 GHz machine, with the cluster's synthesis beside it and, from its clock tree on, a scratch cluster build (cluster-grt-14). Its figures were those of tile-grt-5, tile-drt-5 and tile-eco-5 wherever the logs were compared: 113 hold buffers after global route (repair +0.264 ps setup, +10.005 ps hold against its margin); 17,702 router violations after the first iteration and none at the end; the ECO's 100 threshold swaps (setup -12.2, -0.9, +5.7 ps by round), 82 hold cells (hold +1.2 to +8.1 ps at FF), its route through 347, 314, 314, 32, 8, 2, 1, 1 and 0 violations, the setup step after it with no swap (+5.6 ps), and a final report of +5.57 ps. The views' model figures for the reset input are those read on the earlier hand-off (setup -61.75 ps rising, -17.80 ps falling), and the latency file is unchanged (262.5, 196.7 and 160.2 ps).

The flow's stage table (elapsed seconds, and the first 20 hex digits of each stage database's SHA-1, for comparison with later builds):

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - SHA-1 of the database
   * - 1_synth
     - 12
     - 036c09ead7093f56bfc4
   * - 2_1_floorplan
     - 74
     - 9b3325a3348a22df97d0
   * - 2_4_floorplan_pdn
     - 12
     - 5cfb49069fb96d712fce
   * - 3_3_place_gp
     - 379
     - 33e537d20ca09455677d
   * - 3_4_place_resized
     - 112
     - dc9f82569652144000d6
   * - 3_5_place_dp
     - 121
     - 0dd2e4c723c00a8bfb34
   * - 4_1_cts
     - 359
     - 2ef4d1e629c19a2b203d
   * - 5_1_grt
     - 809
     - b8f8fd20265683ffbcee
   * - 5_2_route
     - 6335
     - b5c311344ef9b5fff723
   * - 5_3_fillcell
     - 15
     - 2c793098895950879274

The ECO took 1 h 17 min (its own script 1 h 8 min, of which most is the incremental detailed route), the same as in tile-eco-5. The views were then written by the flow of commit 3ea767b (run tile-views-6), the three corners side by side in about 10 minutes.
