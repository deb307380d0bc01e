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

Both the horizontal (743) and the vertical (415) entries report a capacity of zero. Over a tile the abstract blocks M1 to M6 (its M6 straps are its supply pins), so only M7 runs there, and it runs vertically. A zero vertical capacity therefore means that M7 itself is taken in those gcells. The north pins are placed off the M7 strap pairs with 0.2 um of clearance (flow/mxu_cluster/pins.tcl), and freeing M7 from the router's adjustment did not remove the overflow. The congested gcells do not lie beside the M7 straps either (noc_in_data[94] above, at x = 10.3 um, is 4 um from the nearest pair). The cause is not yet found. The next thing to read is the router's M7 capacity per gcell over the top-row tiles, in a session that loads the placed database and dumps the grid's resources.

A further attempt that lets the router keep its congestion and go on (GLOBAL_ROUTE_ARGS with -allow_congestion and five extra iterations, on the command line, outside the committed flow) ended its global route with 38,127 overflows, 19,406 on M3 and 18,082 on M5, while M7 carried 1.4% of its capacity. The router thus sends the NoC nets over the tiles on M3 and M5, where the tile's abstract leaves no track, rather than up to M7. The run was stopped there.

The congested gcells of the first attempt cluster at x = 0 to 40, 160 to 240 and 360 to 400 um, which is where the top-row tiles (mirrored about the x axis) hold their index SRAMs at their west and east ends, next to the die's north edge. That is the lead to follow with the capacity dump. Routing the NoC nets to M7 by a layer range of their own is the other thing to try.
