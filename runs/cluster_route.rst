Cluster global route
====================

The cluster (commit 77d2276, after its clock tree of runs/cluster_clock_tree.rst) was taken to global route three times. None ended without overflow, so no detailed route of the cluster counts yet.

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

The guides of the first attempt show where the NoC nets went. noc_in_data[94] leaves its M7 pin on the north edge (104.4, 297.4 um), runs west on M2 to M6 along the 2.2 um strip between the core and the die edge, and reaches its load at the top of the spine (122.2, 194.2 um) round the tile's west end. Of all the cluster's guides, six overlap the interior of the west top-row tile (x = 20 to 180 um, y = 210 to 280 um), on M2 and M3, and none of them is on M7 (710 M7 guides in all). The NoC nets thus crowd the strip above the top-row tiles and the channel between them, which is where the overflow lies.

The global router's congestion map (layer M7, scratch sessions with -allow_congestion) shows M7 full over every tile, the bottom-row tiles too, which no net needs to cross, and about 33% used in the spine. It stays full over the tiles with every special wire of the top removed, with the tile's M6 obstruction removed from its abstract, with the tile's M6 supply-pin shapes removed as well, and with the abstract's implant-layer obstructions (LVTN, LVTP, RVTN, RVTP) removed. The tile's abstract itself obstructs only M1 to M6. The router therefore treats a hardened block as closed to M7 for a reason that is not in its abstract or in the top's grid, and the architecture's plan (top signals cross the tiles on M7) cannot be routed until that is found. The next things to try are the router's own settings for blocks, a routing-layer range of their own for the NoC nets, and NoC pins placed where their nets need not cross a tile.

The other global router of the same build (global_route -use_cugr, scratch session, 21 s) does route over the tiles: 158 of its guides overlap the west top-row tile's interior, all on M7. It leaves 26,951 overflows of its own, with 9,321 nets over capacity and warnings that the tiles' M5 pins are hard to reach (GRT-0274), so it is no fix yet either, but it confirms that the closed M7 belongs to the default router's model of a hardened block and not to the layout.

