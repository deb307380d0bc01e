Cluster global route
====================

The cluster (commit 77d2276, after its clock tree of runs/cluster_clock_tree.rst) was first taken to global route three times, and none of those routes ended without overflow. The cause was found in the global router's treatment of hardened blocks, and the route closes since commit 37dc06c (below).

.. list-table::
   :header-rows: 1

   * - global-route adjustment
     - result
   * - tile's: M2 0.50, M3 0.35, M4 to M7 0.15
     - 1,211 overflows after 30 extra iterations (34 min), at most two on any edge (M2 637, M3 404, M4 134, M5 10, M6 24, M7 2)
   * - platform's 0.25 on every layer
     - overflow at the first pass, stopped during the extra iterations
   * - platform's, M7 at 0
     - overflow at the first pass, stopped during the extra iterations

The overflow report of the first attempt puts every one of the 1,210 congested gcell edges in the top 40 um of the die, over the top-row tiles, on the NoC nets (noc_in_data 861, res_out_data 343, res_out_valid 5, res_out_head 1)::

   violation type: Horizontal congestion
           srcs: net:noc_in_data[94]
           comment: capacity:0 usage:1 overflow:1
           bbox = (10.2600, 279.8700) - (10.8300, 280.4400) on Layer -

Both the horizontal (743) and the vertical (415) entries report a capacity of zero. Over a tile the abstract blocks M1 to M6 (its M6 straps are its supply pins), so only M7 runs there, and it runs vertically. A zero vertical capacity therefore means that M7 itself is taken in those gcells. The north pins are placed off the M7 strap pairs with 0.2 um of clearance (flow/mxu_cluster/pins.tcl), and freeing M7 from the router's adjustment did not remove the overflow. The congested gcells do not lie beside the M7 straps either (noc_in_data[94] above, at x = 10.3 um, is 4 um from the nearest pair).

A further attempt that lets the router keep its congestion and go on (GLOBAL_ROUTE_ARGS with -allow_congestion and five extra iterations, on the command line, outside the committed flow) ended its global route with 38,127 overflows, 19,406 on M3 and 18,082 on M5, while M7 carried 1.4% of its capacity. The router thus sends the NoC nets over the tiles on M3 and M5, where the tile's abstract leaves no track, rather than up to M7. The run was stopped there.

Diagnosis
---------

The guides of the first attempt show where the NoC nets went. noc_in_data[94] leaves its M7 pin on the north edge (104.4, 297.4 um), runs west on M2 to M6 along the 2.2 um strip between the core and the die edge, and reaches its load at the top of the spine (122.2, 194.2 um) round the tile's west end. None of the 710 M7 guides crosses a tile.

The cause lies in the global router's model of a hardened block. For a block, it blocks every layer that the block's abstract obstructs and, when the layer above the highest of those is the highest routing layer, that layer as well. The tile's abstract obstructs M1 to M6 and the cluster's highest routing layer was M7, so the router shut M7 over all four tiles. Its resource table showed it: 1,036,168 M7 tracks with M7 as the top layer, 1,830,536 once M8 was added above it. This also explains why the scratch sessions that removed the tile's obstructions and supply pins from its abstract changed nothing, and why the other global router (-use_cugr, which has no such rule) routed M7 over the tiles.

Fix
---

The cluster's global route hook (flow/mxu_cluster/global_route.tcl) gives the global router M2 to M8 and sets M8's adjustment to 1.0, so that M8 has no capacity and M7 stays open over the tiles. A hook before detailed routing (flow/mxu_cluster/detail_route.tcl) sets M7 as the top signal layer again. A scratch global route on the clock-tree database of cluster-cts-1 then ended without overflow after 17 extra iterations, and no net had an M8 guide::

   M6              697404        203071           29.12%             0 /  0 /  0
   M7             1830536         86392            4.72%             0 /  0 /  0
   M8                   0             0            0.00%             0 /  0 /  0
   Total          6656128        977960           14.69%             0 /  0 /  0

In the flow (cluster-grt-4, on the tree of cluster-cts-2) 79 overflows stayed after 30 extra iterations, 67 of them on M6 over the west and east staging-bank pairs and ten on M4 in the 4 um gap between those pairs and the bottom-row tiles. Over an SRAM pair M6 is the only horizontal layer, and the router already counts the grid's M6 straps (12% of the layer) as obstructions, so the platform's 0.25 adjustment derates it twice. With M4 to M6 at 0.15 (cluster-grt-5) the route ends without overflow, and the repair after it ends at +16.5 ps of setup (15 ps margin) and +10.0 ps of hold (309 hold buffers)::

   M4             1047106        214193           20.46%             0 /  0 /  0
   M6              797577        219710           27.55%             0 /  0 /  0
   M7             1830536         78019            4.26%             0 /  0 /  0
   Total          6987506        956744           13.69%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - run
     - M7 over the tiles
     - overflow
   * - cluster-grt-1 (M7 on top)
     - closed
     - 1,211
   * - cluster-grt-3 (scratch, M8 at no capacity)
     - open
     - 0
   * - cluster-grt-4 (flow, platform's 0.25 on M2 to M6)
     - open
     - 79
   * - cluster-grt-5 (flow, M4 to M6 at 0.15)
     - open
     - 0

cluster-grt-4 and cluster-grt-5 ran on the tile views of the earlier tile ECO (without port buffers on its scan outputs), so they judge the routing approach, not the final cluster.

Detailed route
--------------

On the global route of cluster-grt-5 the detailed router (fourteen threads, 1 h 18 min) went from 16,024 violations after its first iteration to none after its eighth (16,024, 3,062, 2,254, 127, 4, 1, 1, 0). It laid 551 mm of wire and 361,994 vias, 43.6 mm of the wire on M7 and none on M8, so the M8 given to the global router carried nothing.

Two faults of the finishing steps showed up and were fixed. The SPEF reader refused the names that the tree hook gives the staging SRAMs' clock nets (clk_u_staging_g_bank\_0\__u_bank_u_macro, an escaped underscore), so the final report's hook renames those eight nets and buffers before anything is written. The GDS merge found no layout for mxu_tile, so the cluster's configuration now names the tile's hand-off GDS.

The final report read -3.6 ps of setup; the threshold-swap ECO (14 cells to LVT) brings it to +6.3 ps, and its 53 slew drivers to LVT leave seven pins up to 12 ps over the 320 ps slew limit in sign-off. The ECO session read about -34 ps of hold on one set of parasitics for both corners; sign-off, a corner a session, reads +1.6 ps at SS, -9.8 ps at TT (three NoC inputs into the ingress buffer) and -20.0 ps at FF (36 endpoints, worst u_regport.u_request.q[39] to u_bist.state[0]). The NoC inputs' budgets count from the mean register arrival, but the ingress buffer registers that take them sit behind a clock gate and see the clock late, and sign-off's clocks check finds the port registers 86 ps from the mean at SS (limit 44 ps). In the flow's final report, at SS::

   483.07 ^ u_regfile.u_scratch.q[9]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
   ...
   714.58 ^ u_ingress.u_buffer.q[204]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The cause is the tree, as for the egress output register before it: the registers on port paths must see the clock near the mean, and a gated register does not. The next tree either loads the ingress registers through an enable, as the egress output register already is, or builds their branch early. The hold cells put in after global route fell short once the tree was extracted, and the ECO stage places none, since the resizer's repair faults on a routed database.

Sign-off
--------

The first whole run (cluster-signoff-1) ended SIGNOFF FAIL, because 17 checks that now pass still had pending rows from before the route, and the read-data crossing was named by its module rather than its registers. With the rows brought to the run's misses and the crossing renamed (commit 91ed164), crossings passes alone. Open in that run:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - slack (hold)
     - -20.0 ps at FF, -9.8 ps at TT
     - 0 ps
   * - clocks
     - port registers 86 ps from the mean (SS); clock-pin slew 178 ps (TT)
     - 44 ps; 60 ps
   * - electrical (slew)
     - seven pins, worst 332 ps
     - 320 ps
   * - ir
     - 4.77% (VDD), 4.61% (VSS) at 1 x
     - 1.6%
   * - drc
     - 120 M4.W.3 markers on the west-edge pins (0.048 um tall on M4, twice the minimum width)
     - none
   * - levels, record
     - the tile's run is OPEN; no record yet
     - PASS; a record

Setup is met at every corner (+6.3 ps SS, +152.6 ps TT, +211.6 ps FF), the routing has no marker, and LVS (traced) passes.

The second whole run (cluster-signoff-2), with that configuration and the pending rows of commit c55c032, ended SIGNOFF OPEN: 23 checks passed, and ir, drc, slack, clocks, electrical, levels and record stayed open with the figures above.


Global route on the new floorplan
---------------------------------

The cluster was placed again on the new grid (M7 at 12.657 um, M8 and M9 at 7.2 um), with the west pins at M4's width and the tile's new hand-off, and given the builder's tree with the clock gates at their registers' centroids (run cluster-cts-4). Its global route (run cluster-grt-8) ends with no overflow; M6 is the busiest layer at 28% and M7 carries 4.1%. The repair after it keeps 15 ps of setup, 25 ps of hold and 20 ps of slew margin::

   final |       4 |      72 |        4 |      2 |    11 |    +0.0% |   -9.641 |       -9.6 |      -11.5 |     36 | u_egress.sending$_SDFFE_PN0P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 3568 endpoints with hold violations.
   final |       0 |     115 |            0 |    +0.3% |  21.131 |   0.000 | u_egress.g_queue[3].u_queue.u_entry1.q[5]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Setup ends 9.6 ps short at u_egress.sending, on the enable of an egress gate, which the tree's shorter insertion (577.6 ps at the registers against 693.5 ps before) leaves less time; it was +16.5 ps at the same step of the last route. Hold ends at +21.1 ps on the estimate, 3.9 ps inside the margin. The hold repair took 41 of the step's 57 minutes. The detailed route of this database was running when this record was written, so its violations, the extracted timing and the sign-off run on it are not yet known.


Route on the new tile views, and the hold ECO
---------------------------------------------

`make signoff` built the cluster from an empty build/ after the tile (commits ca2935f and 3aeec5c; the first call stopped at the cluster's floorplan, whose first step reads the tile's Liberty before the Makefile waited for it). The tile's views are now written from constraints without set_driving_cell (flow/views.tcl; 178 commands left out). On them the tree put the tiles' registers 0.5 ps before the top's (577.7 ps at SS) with no delay stage (run cluster-cts-5, 3,343 hold buffers after the tree). Global route (run cluster-grt-9, 31 min, most of it the hold repair) ended with no overflow, setup +10.5 ps on the estimate and hold at the 25 ps margin after 3,625 more hold buffers. The detailed route (run cluster-drt-2) took 34 min 46 s on 14 threads, 15,656 violations after the first iteration and none after the sixth, 565 mm of wire and 374,680 vias.

The ECO session (run cluster-eco-2) read setup -11.7 ps and hold -20.9 ps on the extracted route: hold moved by some 45 ps between the repair after global route and extraction, more than the 25 ps margin was sized for. Twelve LVT swaps took setup to +12.1 ps, and 19 slew drivers went to LVT. The hold step then placed 75 hold cells and took hold to +8.2 ps (FF) and +9.5 ps (SS) on estimated parasitics of the new nets::

   eco: hold before repair, slow -18.1 ps, fast -20.1 ps
   eco: hold after repair, slow 9.5 ps, fast 8.2 ps (parasitics of new nets estimated)
   eco: 75 hold cells added, 75 cells placed, 150 nets rerouted
   [ERROR DRT-1231] Pin u_egress.g_queue\[2\].u_queue.u_entry0.q\[22\]$_DFF_P_/D does not have access point
   eco: DRT-1231 on 1 pins, rerouting nets net6636
   [ERROR DRT-1231] Pin u_egress.g_queue\[0\].u_queue.u_entry2.q\[103\]$_DFF_P_/SI does not have access point
   eco: DRT-1231 on 1 pins, rerouting nets net9563
   eco: detailed route ends with 573 violations

The bounded retry worked as written: each DRT-1231 stop came in the router's third iteration (whether the repair had touched those two nets was not read), and the third attempt ran through. But it ran all 64 iterations and stayed at 573 violations from the 59th on: 458 metal spacing, 75 rect-only, 32 shorts and 8 cut or end-of-line markers; 390 on M2, 98 on M1 and 79 on M7; 456 of them touch a clock net (the roots of the gated trees and `reg_clk`), 322 a supply rail. The stage failed, as it is written to, and wrote no database. Why the incremental route moved clock nets onto the rails was not read; the tile's same step routed clean (runs/tile_route.rst). The hold cells therefore are not in this hand-off.

The cluster was then finished with the threshold swaps alone (run cluster-eco-3: `make signoff ECO_HOLD_MARGIN=`, which turns the hold step off from the command line; the committed configuration keeps it on), so that the rest of sign-off could be read on the new floorplan, grid and pins. Its hold stays at the figure above.

Where the top's cells went between synthesis and the end of run cluster-eco-3 (`scripts/cell_growth.py build/mxu_cluster/synth.v build/mxu_cluster/final.v`; the clk_tile, clk_sram and clk_spine_root cells are the tree's own drivers from flow/mxu_cluster/pre_cts.tcl and post_cts.tcl)::

   synthesis: 22621 instances (build/mxu_cluster/synth.v)
   final:     31940 instances (build/mxu_cluster/final.v)
   added:     11324
     hold cells                      6967
     repair buffers                  2741
     clock tree                      1229
     port buffers                     359
     other: load_slew                  14
     other: clk_tile_u_tile             4
     scan-output buffers                2
     other: clk_spine_root              1
     other: clk_sram_u_staging_g_bank_0__u_bank_u_macro       1
     other: clk_sram_u_staging_g_bank_1__u_bank_u_macro       1
     other: clk_sram_u_staging_g_bank_2__u_bank_u_macro       1
     other: clk_sram_u_staging_g_bank_3__u_bank_u_macro       1
     other: clk_sram_u_staging_u_activation_high_u_macro       1
     other: clk_sram_u_staging_u_activation_low_u_macro       1
     other: clk_tile_root               1
   removed:   2005
     BUFx2                           1969
     BUFx3                             25
     BUFx6f                             9
     BUFx4f                             1
     TIELOx1                            1
   kept:      20616 (resized or not)

The 6,967 hold cells are the tree's repair (3,343) and the repair after global route at its 25 ps margin (3,625); they are 61% of the added cells. Which of them the tree's skew made necessary, and which only the margins, was not read. The 2,005 removed cells are synthesis buffers that the floorplan step takes out.


NoC port wires, slew margin and a whole-level ECO route
-------------------------------------------------------

The cause of the last route's open slack and slew items was read on its databases (5_1_grt, 6_final and the sign-off run's SPEF):

- The NoC and result ports sit on the north edge and their skid and output registers in the spine's middle, 110 to 125 um below. The tiles' abstract leaves each tile's 2.16 um margin open on its west and east edges (its obstructions run from 2.16 to 194.94 um of its 197.1 um), and 40 port nets ran that distance on M3 there, in the strips along the channel and the die's edges. The port wire of noc_in_data[236] was 113 um of M3 and 48 um of M4, 4.7 kohm and 38 fF extracted, and its port buffer input157 saw 351 ps of slew at SS.
- On noc_in_data[200] to u_ingress.u_skid.q[200] the repair after global route read +27.7 ps of hold at FF and sign-off -12.5 ps. The port wire was 23 ps faster extracted than estimated (11.7 against 21.8 fF), the port buffer 8 ps faster, and the register nearest the mean clock arrival, from which the input delay counts, was another one 18 ps earlier than the one the flow had counted from; the skid register's clock came 9 ps earlier.
- The three other slew pins were inverters beside their registers in the spine driving the tiles' pins 88 to 92 um away on M6 buses; _28997_ (INVx1) drove job_data[11] at 194 ps on the global-route estimate and at 347 ps at sign-off (26.2 against 17.5 fF).

Three changes followed, each in the cluster's route hooks (commit 66fa126):

- Beside the top-row tiles, over their height, the global router gets no M2 or M3 (four region adjustments in flow/mxu_cluster/global_route.tcl). A global route of the placed cluster with and without them gave, for the 390 north-port nets, no net with more than 40 um of M2 or M3 (30 without), and no overflow either way.
- The repair after global route aims at 55% of the slew limit (SLEW_MARGIN 45 in the hook, the placement's 20 unchanged), since the spine's nets to the tiles' pins grew 1.8 times from its estimate.
- That repair sees the 259 NoC inputs' -min input delay 30 ps lower (flow/mxu_cluster/noc_hold.tcl); the post-route hook sets the SDC's value back before 5_1_grt.sdc is written, and stops if any of the 259 differs.

Global route (run cluster-grt-10, 51 min 29 s beside another build's tile flow) ended with no overflow. Its slew repair found 1,231 slew violations at the new margin, resized 625 cells and put 1,073 buffers in 735 nets (123 buffers before). Setup ended at -5.9 ps on the repair's own figure (u_egress.out_data[68]), and the hold repair stopped at +4.5 ps against its 25 ps margin on u_egress.out_data[101], whose res_out_ready input carries the 30 ps as well (RSZ-0064). On global-route parasitics with the SDC's own delays, the worst NoC input hold was +35.0 ps at FF and the skid registers +56 ps; setup read -35.9 ps at SS on noc_in_data[24], through three hold buffers, the last a BUFx2 driving 17.7 fF.

The detailed route (run cluster-drt-3) took 46 min 47 s on 14 threads, 0 violations after the sixth iteration, 565 mm of wire. In the ECO session on its extraction (run cluster-eco-4) setup was +11.3 ps and hold -0.4 ps (FF; +4.7 ps at SS), with no pin over the slew limit, so no threshold swap was made. The hold step added 12 hold cells::

   eco: before, setup 11.3 ps, hold -0.4 ps
   eco: hold before repair, slow 4.7 ps, fast -0.4 ps
   eco: hold after repair, slow 25.5 ps, fast 8.2 ps (parasitics of new nets estimated)
   eco: 12 hold cells added, 12 cells placed, 24 nets rerouted
   eco: every signal wire destroyed (34878 nets), the level is routed again from its guides
   eco: detailed route ends with 0 violations

With ECO_REROUTE_ALL = 1 (the cluster's configuration) the ECO destroys every signal wire and routes the level again from its guides, since the incremental route of run cluster-eco-2 had stopped at 573 markers. That route took about 28 minutes on 14 threads and ended with 0 violations after its eighth iteration (15,323 after the first), 564.7 mm of wire and 387,112 vias. On the routed hand-off, none of the 390 north-port nets has more than 40 um of M2 or M3 (40 before); they average 99 um of M7 each. The flow's final report on the ECO's database reads setup +13.3 ps, hold +6.7 ps and no slew violation.

Where the top's cells went (`scripts/cell_growth.py build/mxu_cluster/synth.v build/mxu_cluster/final.v`)::

   synthesis: 22621 instances (build/mxu_cluster/synth.v)
   final:     33636 instances (build/mxu_cluster/final.v)
   added:     13020
     hold cells                      7712
     repair buffers                  3380
     clock tree                      1229
     port buffers                     359
     other: load_slew                 326

The tree's own drivers, the two scan-output buffers and the 2,005 removed synthesis buffers are as in the run before. Against the route before, the slew margin's repair added 639 repair buffers and 312 load_slew cells, and there are 745 more hold cells, all but the ECO's 12 from the repair after global route.

`make signoff` on that hand-off (the tile's unchanged; 41 min 25 s) ran the sign-off command on both levels and the project's checks. The tile ends SIGNOFF PASS with 29 checks (run tile-signoff-7, the figures of tile-signoff-5). The cluster ends SIGNOFF OPEN with 28 checks passed (run cluster-signoff-4)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   OPEN  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk: 0.051831 ns (at most 0.0444), u_regport.u_request.q[18]$_DFF_P_/CLK at 0.4423, mean 0.4941; 3 of 684 port registers over
           fail slew/func/TT: 174.26 ps (at most 60), u_bist.u_result.q[196]$_SDFF_PN0_/CLK; 248 of 5214 pins over
   OPEN  record       0 of 1 items passed
   SIGNOFF OPEN mxu_cluster (not signed off): 28 passed; open: clocks, record; not applicable: frozen, antenna, rebuilt, faults

Setup in func is +9.3 ps at SS, +137.2 ps at TT and +194.2 ps at FF (shift +512.5 ps at SS); hold is +25.2 ps at SS, +19.9 ps at TT and +7.0 ps at FF in both modes; no pin is over a slew, capacitance or fanout limit. The flat timing check passes: setup +1.9 ps (SS), hold +3.4 ps (FF) and +14.8 ps (SS), across the tiles' boundary +5.9 ps of setup and +21.2 ps of hold. The other project checks pass as well (build/checks, 16 of 16 lines). The clocks item stays open with the tree of run cluster-cts-5: the port skew moved from 62.9 to 51.8 ps and the clock-pin slew from 234 to 174.3 ps with the new route, on the same tree.

Until this run, scripts/signoff.sh counted a level as passed on the sign-off command's exit status, which is 0 on SIGNOFF OPEN too, so its tally read 16 passed, 0 failed with the cluster open. It now needs a last line of SIGNOFF PASS; given a run of the lock check alone (SIGNOFF PARTIAL, exit 0) it reports the level as failed.

Global route on the new views, with a pass limit on the repair (cluster-grt-16)
-------------------------------------------------------------------------------

Run cluster-grt-15 (above, in runs/runs.csv) was still in its hold repair when its session ended, 1 h 34 min into the stage, and wrote no database. Its log showed why it would not end: the hold repair's worst endpoint stayed at -14.892 ps on u_bist.u_result.q[69]$_SDFF_PN0_/D from pass 340 on, and its TNS at -737.177 ps from about pass 1,030. The resizer backs out any hold buffer that grows its driver's slew by more than a fifth, or that moves the design's worst setup slack while that slack is below the setup margin; both hold on this endpoint (its path runs from a tile output of 1.1 fF through an AND2 driving 0.6 fF, and the design's worst setup, on the egress, is below the 15 ps margin). In a scratch session on the clock-tree database (placement parasitics, the flow's M5 clock-wire setting) the resizer's own debug output for that endpoint read::

   [DEBUG RSZ-repair_hold]  u_tile0/bist_fail_addr[21] hold_slack=31.141/23.414 setup_slack=611.798/614.234 fanouts=1
   [DEBUG RSZ-repair_hold]  _30757_/Y hold_slack=31.141/23.414 setup_slack=119.022/121.861 fanouts=1
   [DEBUG RSZ-repair_hold] inserted 0

The flow's repair_timing_helper now gets `-max_passes 1500` in the cluster's global-route hook (commit 868e9c1). The resizer counts a pass for each endpoint that it tries, and reads the limit only after a whole sweep, so the repair ends after its first sweep of the 4,319 endpoints. The ECO's hold repair gets a limit of 2,000 passes, and `flow/hold_mend.tcl` puts a delay cell (HB2xp67 or HB4xp67) on what the repair leaves: ahead of the first input on the short path, walking back from the endpoint, whose setup slack at every corner pays for the cell. In a scratch session on the tile's routed database and its SPEF, with a target of 12 ps, it took hold from +7.91 to +12.0 ps in one round of 322 cells, with setup unchanged at +5.57 ps. The database was not written.

cluster-grt-16 (flow of commit 129773f, `make cluster-global-route` on the clock-tree database of cluster-cts-12) took 1 h 47 min 46 s on 8 threads. Its route and setup repair repeated those of cluster-grt-15 line for line. Its hold repair took 4,908 s for one sweep and ended where cluster-grt-15 had stalled: -14.892 ps on u_bist.u_result.q[69], TNS -737.4 ps, RSZ-0064. Counted in the database, the stage added 4,833 hold cells (3,717 to 8,550), while RSZ-0032 reported 192: the count in that message restarts whenever a buffer is backed out. Instances went from 33,691 to 39,596. The route has no overflow (13.9% usage, 617 mm).

The stage's own report reads setup -84.5 ps at SS (TNS -3,364.6 ps), on res_out_ready to u_egress.out_data[100]. The setup repair's last figure in the same session was -8.7 ps. On the stage's database with placement parasitics, the worst setup is -42.75 ps, on the same kind of path. The egress output registers are at the top's mean clock arrival: 609.8 ps late at SS over 5,175 registers, and 609.8 to 611.4 ps for the leaves of the failing out_data registers. The NoC input's delay is counted from a reference register, whose late arrival (607.2 ps at SS) launches the path, while the capture register's early arrival (531.8 ps) closes it, with no reconvergence credit. So about 75 ps of each port path's budget at SS is the derate across the tree's insertion. The sign-off command's constraints count the port delays the same way: they choose as the reference the register nearest the mean, by the midpoint of its early and late arrivals, and then set the delay with -reference_pin, so the same loss holds at sign-off. In cluster-signoff-8 the tree's insertion was 504.5 ps at SS; here the registers are about 105 ps later. The gap between the repair's last figure and the stage's report was not read.

The detailed route was started on this database so that the ECO, the sign-off run and flat timing could be read on the new views. Its setup at global route is not "nearly met" by the flow's own figure, and that is recorded here.

Detailed route and ECO on the new views (cluster-drt-5, cluster-eco-8)
----------------------------------------------------------------------

The detailed route of cluster-grt-16's database (run cluster-drt-5, `make cluster-eco` from the chain of that stage) took 1 h 55 min 4 s on 14 threads and ended with 0 violations (16,464 after the first pass, 3,394 after the second, 14 after the fifth). The flow's final report on its extraction reads setup -51.11 ps at SS (TNS -1,714.7 ps), res_out_ready to u_egress.out_data[91], the path family of the global route.

The ECO (run cluster-eco-8, flow of commit ffacf2d) read, on the same extraction with both corners::

   eco: before, setup -33.5 ps, hold -13.8 ps
   eco: after 1 swaps, setup -33.5 ps, hold -13.8 ps
   eco_skew: mean register arrival slow 567.0 ps, fast 366.3 ps
   eco_skew: 42 setup endpoints within 5 ps, on 13 register leaves
   eco_skew: round 0, 4 leaves clocked later, setup now -33.5 ps, hold -13.8 ps
   eco: hold after repair, slow 23.5 ps, fast 8.0 ps (parasitics of new nets estimated)
   eco: 165 hold cells added, 165 cells placed, 327 nets rerouted

The cells on these paths were already LVT, so the threshold swaps could do nothing. On the extraction, the egress leaves already lay 15 to 17 ps after the mean at the midpoint of early and late arrival, where placement parasitics had read about 10 ps. With the 20 ps taken ahead for a buffer and the 35 ps bound, only four leaves were moved (by 15.8 to 19.7 ps, to 25.2 to 28.5 ps after the mean). The others were left as they were, by that bound or by their captures' hold (18.5 to 19.6 ps against 8 ps plus the 12 ps taken ahead at FF). The worst endpoint, on leaf 750, was not moved. Even if every leaf had moved by its measured shift, the worst setup would still have been about -15 ps. Clock skew inside the 44 ps window therefore cannot close these paths on this tree.

What the ECO's figures say about the cause: the NoC input's 400 ps budget leaves 488 ps of the 888 ps period. The capture's setup time (about 21 ps) and the 27 ps uncertainty come out of that, and so does the derate across the tree's insertion (about 75 ps at SS, since the reference register launches at its late arrival and the capture closes at its early one). What remains must cover the 110 to 125 um from the north-edge port, over a top-row tile, into the spine, plus the enable fan-out of res_out_ready to the 128 out_data registers: 334 ps on the worst path of cluster-grt-16 (the port wire 72 ps, one OA211 68 ps, one buffer 73 ps mostly of wire). The earlier tree, with 504.5 ps of insertion, closed at +8.6 ps in cluster-signoff-8. On the new views the top's registers are balanced to the tiles' registers at about 600 ps (late, SS): the tile's pins at 374 ps plus the view's 262.5 ps of register latency. That is about 100 ps more insertion, hence about 10 ps more derate, and the rest of the loss lies in the enable fan-out as placed and routed here. The remedies are in the floorplan and the tree, not in the ECO: less insertion at the top (a shorter trunk to the tiles' pins), and the res_out_ready fan-out built as a tree sized for its 128 loads from the spine's north edge. Neither was tried in this run.

The ECO's route (cluster-eco-8) ended with 0 violations after routing the whole level again. Its setup step on the level's own extraction (eco_setup.tcl) read::

   eco_setup: routed level, setup -34.4 ps, hold 4.9 ps
   eco_setup: after 7 swaps, setup -34.4 ps, hold 4.9 ps

The flow's final report on the ECO's database reads setup -34.44 ps at SS (TNS -863.9 ps). The hand-off step that was to follow (`make cluster-handoff`) found the global-route stage's input hash changed by the comment corrected in commit 088dab2, so it started the cluster's global route, detailed route, final stage and ECO again on the flow of the commit then checked out. That rebuild overwrites the databases of cluster-grt-16, cluster-drt-5 and cluster-eco-8. It was still in its ECO when this was written. No sign-off run and no flat timing were made on the new views.

Sign-off and flat timing on the new views (cluster-signoff-11, flat-11)
-----------------------------------------------------------------------

The rebuild started by the hand-off step was stopped in its ECO when the session ended, and its global and detailed route had rewritten the base variant's databases by then. The ECO variant's results of cluster-eco-8 were left in place, and were copied under the hand-off names as `make cluster-handoff` copies them (synthesis netlist, final database, GDS, netlist, SPEF, SDC and the netlist with supply pins). `signoff run signoff/mxu_cluster.toml -j 8` on them took 62 min and ends SIGNOFF FAIL with 28 checks passed (run cluster-signoff-11)::

   FAIL  slack        35 of 36 items passed, 242 s
           fail setup/func/SS: -0.05089 ns (at least 0), res_out_ready to u_egress.out_data[100]$_DFFE_PP_/D; 45 of 11871 endpoints miss, by 1.557 ns in all
   PASS  clocks       16 of 16 items passed, 666 s
   PASS  ir           2 of 2 items passed, 1153 s
   PASS  drc          3 of 3 items passed, 3749 s
   FAIL  record       18 of 19 items passed, 0 s
           fail setup_slack_ns: -0.05089, recorded as 0.008631 (within 0.0178)

Everything else passes on the new views: hold is +7.4 ps at FF, +18.9 ps at TT and +28.3 ps at SS; the clock check reads 29.9 ps of port skew and 34.1 ps of clock-pin slew, with a mean arrival of 565.1 ps at SS; the IR drop is 1.40%; routing, LVS, DRC, the grid and the gate-level runs pass. The setup miss is the path family of the ECO, 16.5 ps worse than the ECO's own -34.4 ps. Sign-off counts the NoC inputs' delay from u_egress.g_queue[3].u_queue.u_entry1.q[17] (late arrival 607.7 ps at SS), while the ECO's constraints counted it from u_return.g_tile[2].u_response.q[120] (591.2 ps). Both use the same procedure (at_mean_arrival) to choose the register nearest the mean clock arrival, but the ECO sourced its constraints before it read the SPEF, so the choice was made on other parasitics.

Flat timing on the same hand-off and the tile of tile-eco-6 (run flat-11, `scripts/flat_timing.sh`) passes hold in both modes (+4.3 ps at FF, +16.0 ps at SS) and setup in `shift`. In `func` at SS it misses setup by 46.0 ps on the same family (20 endpoints, TNS -1,340.3 ps). The reset path of its earlier miss (-19.1 ps, u_core_reset.u_sync.second_stage to u_tile3/tile_rst_n) now passes: across the tiles' boundary setup is +11.4 ps at SS and hold +5.2 ps at FF, which confirms the rewritten check arcs of the tile's views.

Cause of the family's loss, read on sign-off's path (timing/func/SS/setup.rpt)::

        5   39.6315    0.0146    0.0316    1.1687 v place5846/Y (BUFx16f_ASAP7_75t_L)
        1    2.3527    0.0217    0.1324    1.3011 v rebuffer12562/Y (BUFx3_ASAP7_75t_L)

The enable of the egress registers leaves its gate at the west end of the egress (x = 260 um) and reaches its far loads at x = 325 to 337 um over the spine SRAM of staging bank 2 (x = 286 to 320 um), with no buffer: 75 ps of wire and 227 ps of slew at the far loads, then 57 ps in the BUFx3 that the resizer placed there. The resizer had rebuffered this net at global route on estimated wires, where a buffer cannot stand over the SRAM.

Fix in the ECO (commits 7f3411c and 16cbf26): `flow/eco_repeaters.tcl` puts a repeater on each net of a setup path within the margin whose wire takes more than 20 ps to a load, halfway between the driver and its far loads, moved to the nearest macro edge where that point lies over a macro, and keeps it only where the worst slack through the net improves. `flow/eco.tcl` and `flow/eco_setup.tcl` now read the SPEF before they source the constraints, so that the reference register is sign-off's. Threshold swaps and repeaters work to a 15 ps margin on the cluster (ECO_SWAP_MARGIN), since routing every wire again and the reference register moved setup by 3.5 to 6 ps from the ECO's figure. In a session on the rebuilt route (the base variant's database and SPEF, new nets estimated)::

   before: setup -47.4 hold 3.1
   eco_repeaters: round 0, net2566, 94.6 ps of wire to 2 of its loads, repeater at (101.0, 162.5), worst slack through it 4.8 -> 110.6 ps
   eco_repeaters: round 0, net5845, 75.4 ps of wire to 5 of its loads, repeater at (285.0, 182.7), worst slack through it -47.4 -> 12.4 ps
   eco_repeaters: 2 repeaters, setup now 5.2 ps

The next paths lie at +5.2 ps (u_regport.u_request to u_regport.u_core_rdata) and +8.7 ps (u_ingress to u_crossbar), both with RVT cells that the swap margin now reaches. No database was written in that session; the ECO run below is the one that counts.

ECO with the repeater step (cluster-eco-9) and flat timing (flat-12)
--------------------------------------------------------------------

`make cluster-eco` on the rebuilt route (flow of commit 16cbf26, tile views held by `-o`) took 1 h 31 min, 1 h 19 min 42 s of it in the detailed route on 14 threads. Its session read, with the constraints sourced after the SPEF::

   eco: before, setup -47.4 ps, hold 3.1 ps
   eco: after 29 swaps, setup -45.5 ps, hold 3.1 ps
   eco_repeaters: round 0, net5845, 75.4 ps of wire to 5 of its loads, repeater at (285.0, 182.7), worst slack through it -45.5 -> 14.3 ps
   eco_repeaters: round 0, net5480, 25.1 ps of wire to 9 of its loads, repeater at (302.0, 181.1), worst slack through it 14.3 -> 0.4 ps
   eco_repeaters: net5480, repeater taken out again, it did not help
   eco_repeaters: 1 repeaters, setup now 5.1 ps
   eco: hold after repair, slow 29.8 ps, fast 8.0 ps (parasitics of new nets estimated)
   eco: 17 cells added, 17 cells placed, 34 nets rerouted
   eco: detailed route ends with 0 violations

The skew step found no endpoint within its 5 ps and moved nothing, and the hold mend was not needed. On the level's own extraction after the route::

   eco_setup: routed level, setup 11.7 ps, hold 6.5 ps
   eco_setup: after 26 swaps, setup 14.4 ps, hold 6.5 ps

The flow's final report on the ECO's database reads setup +14.39 ps and hold +4.79 ps, TNS 0 for both, 39,613 instances. The net that crosses staging bank 0 (net2566), which the scratch session had found at a 5 ps margin, was not on a path within 15 ps after the swaps and got no repeater.

`scripts/flat_timing.sh` on this hand-off and the tile of tile-eco-6 (run flat-12) passes in every mode and corner: setup +4.3 ps at SS in `func`, hold +3.2 ps at FF and +15.9 ps at SS, and across the tiles' boundary setup +28.0 ps (SS) and hold +3.2 ps (FF). The worst setup path in flat timing lies inside the tiles (u_tile1/u_unpacker.pair[404] to words_left[8], +4.3 ps; the tile's own sign-off reads +5.6 ps), and the egress paths are not among the paths that its report lists.

Sign-off on the new views (cluster-signoff-13)
----------------------------------------------

The hand-off of cluster-eco-9 (`make cluster-handoff`, tile views held by `-o`) was first run with the pending rows of cluster-signoff-11 still in place; sign-off failed its slack item on them (`fail pending/*: nothing fails under the pending row mxu_cluster:slack: remove the row`), and the run was stopped. With `signoff/pending` emptied, `signoff run signoff/mxu_cluster.toml -j 14 --record` took 39 min (run cluster-signoff-13)::

   PASS  slack        36 of 36 items passed, 141 s
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mxu_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ===================  ==================
figure (SS unless named)           cluster-signoff-11   cluster-signoff-13
=================================  ===================  ==================
setup, `func`                      -50.9 ps             +10.3 ps
setup, `func`, TT / FF             +74.2 / +142.8 ps    +118.3 / +168.2 ps
hold, FF / TT / SS                 +7.4 / +18.9 / +28.3 +6.5 / +18.8 / +29.8
port-register skew                 29.9 ps              30.8 ps
clock-pin slew (TT)                34.1 ps              30.0 ps
static IR drop                     1.40%                1.40%
power (virus workload)             193.1 mW             193.1 mW
placed cells                       35,550               35,402
=================================  ===================  ==================

The worst setup path is still res_out_ready into u_egress.out_data[100], now +10.3 ps; sign-off counts its delay from the same reference register as the ECO. The worst hold path runs from tile 2 into the BIST result register at FF. The worst slew is 313.2 ps against 320 (_21413_/B1).
