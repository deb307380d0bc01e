Cluster placement
=================

The cluster was synthesized with the tile as a black box (22,455 cells of its own, 5,210 flops, 52 clock gates) and placed around four copies of the tile's abstract. The outline follows from the tile's size: two rows of tiles, the top row mirrored about the x axis, a 5.42 um channel between the tiles of a row and a 92.07 um spine, 420.3 x 303.8 um of core. The six staging SRAMs stand upright in the spine as three back-to-back pairs under the west tiles, at the centre and under the east tiles. NoC and result ports lie on the north edge in the order of flow/noc_pin_order.txt, and the register port, clocks, resets and scan ports on the west edge at the spine. The floorplan script checks that every tile shows its ports in the order of flow/pin_order.txt, the mirrored ones too.

Tile views
----------

The first cluster placements read views of the placed tile. Their timing model carried the unbuffered clock net of the tile as 1.5 ns of macro clock tree delay::

   861.00 ^ u_tile1/clk (mxu_tile)
   -1534.97 -673.97   macro clock tree delay
   -1113.76   slack (VIOLATED)

Every path into a tile failed by about 1 ns, and repair_timing spent its effort on them. The views now come from the tile's clock tree (4_cts), whose insertion delay is 250 to 382 ps at the slow corner, and each corner's Liberty is written in a session of its own.

Flow faults found on the way
----------------------------

* The scan swap destroys and recreates every flop, so the exceptions of the flow's SDC lost their pins and the register port's crossings were timed against the clocks' common period. The swap now reads the constraints again.
* Chains cut into strips from west to east ended up to 400 um from the west-edge scan ports (-295 ps on scan_out[3]). Each chain now runs out through one half of its strip and back through the other, so both ends lie at the port edge.
* Repeaters that repair_design put on the NoC wires stood over the top-row tiles, where there are no rows, and detailed placement failed (DPL-0036 on 19 wire buffers). They may now move up to 110 um into the spine.
* Rows left in the tile channels carried end caps inside a placement blockage (DPL-0033). The row keep-out around macros is now half the channel, so the channels keep no rows and need no blockage.

Timing at placement
-------------------

With repair_timing, the worst paths at the slow corner were the east tiles' scan outputs in functional mode, which run about 350 um to the west-edge ports::

   -115.3   5  u_tile1/scan_out[1] -> scan_out[10]
    -12.1   3  noc_in_data[59] -> u_ingress.u_buffer.q[59]      (226 ps of wire from the north edge)
     -6.7   7  noc_in_valid -> u_ingress.writing
     -0.8   9  res_out_ready -> u_egress.g_queue[3].u_queue.read_pointer[1]

The cluster's own register paths all met. The tester reads scan outputs only while it shifts at 10 ns, so the functional mode now gives them eleven core cycles by a multicycle path with its reason in the SDC.

After that change the cluster was placed again. Five endpoints failed before repair_timing and two after detailed placement, both NoC data inputs whose wire runs from the north edge over a top-row tile into the spine::

   wns max -10.73
   tns max -14.24
   -10.7   3  noc_in_data[59] -> u_ingress.u_buffer.q[59]   (224 ps into one repeater)

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - tile views of the placed tile
     - about -1,100
     - -567,000
     - 812
   * - views of the tile's clock tree
     - -115
     - -452
     - 10
   * - scan outputs on a multicycle path
     - -10.7
     - -14.2
     - 2

The floorplan check passes on this database (tile orientations, 5.42 um channel, SRAMs in the spine with their pins outward, port edges and order, routing layers, five chains).

Open points
-----------

The NoC wires cross the top-row tiles on M7 and take about 220 ps before they reach the spine; the ingress registers sit right below the tiles, so a spine register stage close to the north pins, or pins over the channel, would give them room. The cluster has not been through its clock tree or routing, its grid has not been analysed for drop, and the tile views come from a tile that is not routed (the record of the tile's clock tree gives its state).

Placement on 12-lane tile views
-------------------------------

With ``LANES`` at 12 the tile was placed and taken through its clock tree again, its views were written from that tree, and the cluster was floorplanned and placed again. The scan outputs in func mode now keep a nominal 100 ps budget instead of the multicycle path above, since they carry no data in that mode. One endpoint failed after detailed placement::

   -60.5   noc_in_data[0] -> u_ingress.u_buffer.q[0]
     631.4   noc_in_data[0] (in)             231 ps of wire from the north-west corner, 48.6 fF
     746.4   wire2604/Y (BUFx16f)

repair_timing had left the path at +8.4 ps before legalization, which then moved the pin's repeater. A setup repair followed by an incremental legalization now runs after detailed placement (flow/detail_place_repair.tcl). It removed one buffer and resized one cell, and the placed cluster then meets setup at the slow corner::

   wns max 0.00
   tns max 0.00
   worst slack min -1.55      (hold at the fast corner, before the clock tree and hold repair)

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - cluster-place-2, 12-lane views
     - -60.5
     - -60.5
     - 1
   * - cluster-place-3, repair after legalization
     - 0.0
     - 0.0
     - 0

These figures come from a timing session on the written database with placement parasitics and the current constraints. The placement in build/ for cluster-place-3 was made by running the detailed-placement step alone on the earlier global placement; ``make cluster-place`` runs global placement again because its inputs changed, and has not been run since.
