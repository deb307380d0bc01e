Tile placement at full size
===========================

The tile was synthesized from the full RTL (42,686 cells, 7,137 flops, 90 clock gates) and placed with the sizing rule of the floorplan: a core of 368 rows by 198.8 um, 53.6% placed utilization with scan flops and taps. Timing is read at the slow corner with 5% derates, 27 ps setup uncertainty and an ideal clock. Hold is repaired only after the clock tree.

First placement
---------------

The first run had repair_design only. Its placed timing showed that logic depth, not wire, limits the tile::

   wns max -254.75
   tns max -30279.40
   Endpoint u_unpacker.words_left[2]   24 logic levels, cells 965 ps, wire 29 ps

About 445 endpoints failed. The worst cones were the unpacker's column split (start to words_left and the read pointer, 23 to 25 levels), the scheduler's control into the accumulators (17 levels, -110 ps), the read pointer's fan-out into the unpacker's hit vector (-74 ps), and the BIST compare behind the index buffer's read port (-46 ps). These were sent to the RTL owners with the paths.

Second placement
----------------

Two changes followed: the unpacker was reworked in the RTL, and repair_timing for setup now runs after repair_design at placement (flow/place_repair.tcl). repair_timing took the worst slack from -164 ps to +0.1 ps before detailed placement::

   0* | ... | -163.893 | -14372.3 | ... | 408 | u_unpacker.reserved[19]
   final | ... | 0.121 | 0.0 | ... | 0 |
   [INFO RSZ-0051] Resized 271 instances: 100 up, 0 up match, 0 down, 171 VT

After detailed placement five endpoints miss by at most 4.7 ps. The worst path runs from u_crossbar.sum_q[1] through 24 levels of select and invert logic into g_lane[4].u_lane.operand[15], and the group-sum adder in u_operands is next at -2.7 ps.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - placed utilization
   * - first, repair_design only
     - -255
     - -30,279
     - 445
     - 52.9%
   * - second, with repair_timing
     - -4.7
     - -11.3
     - 5
     - 53.6%
   * - third, RTL of 11:50, chains stitched
     - +0.1
     - 0
     - 0
     - 52.6%

Third placement
---------------

The RTL of 11:50 (7,619 flops) was placed with the same flow plus the scan chains, which are now stitched by placement after global placement (four chains of about 1,905 flops that start and end at the north edge). Only 16 endpoints failed before repair_timing, and none after detailed placement. The remaining deepest cones are in the unpacker (17 and 18 levels, +0.1 to +12 ps).

Open points
-----------

The placer's routing congestion estimate is 1.3 with signals on M2 to M5, so routing may need a lower placement density or more room around the crossbar. Routing has not been run; the clock tree of the third placement is in the tile clock tree record. The SRAM timing rests on the typical-only fakeram view with a 10% derate, so every figure here is an estimate.
