Tile global route
=================

The 12-lane tile (commit b04a8eb) was taken from its clock tree through the flow's global route step, which routes with M2 to M5 and then repairs setup and hold on the global-route parasitics. The placer had estimated a congestion of 1.17, and the router found no overflow on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              392095        158326           40.38%             0 /  0 /  0
   M3              535105        179244           33.50%             0 /  0 /  0
   M4              411806        143282           34.79%             0 /  0 /  0
   M5              394343         37636            9.54%             0 /  0 /  0
   Total          1733349        518488           29.91%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 381491 um

With global-route parasitics 101 endpoints missed setup, the worst by 40 ps on an address pin of an activation SRAM. The repair resized 90 cells and left setup met, and hold was repaired to the flow's 10 ps margin::

   0*    | ... | -39.951 | -852.7 | ... | 101 | u_activation1.u_macro/addr_in[6]
   final | ... |   0.057 |    0.0 | ... |   0 | u_unpacker.start_q[17]/D
   final | 0 | 256 | 0 | +0.2% | 10.001 | 0.000 | u_scheduler.g_lane[3].u_queue.g_entry[1].slot[1]/SI

So detailed routing was started. M5 carries less than a tenth of its capacity, which leaves room for the spine-facing port wires. Nothing here is extracted, and the SRAM figures rest on the typical-only view with a 10% derate.

Detailed route, first attempt
-----------------------------

Detailed routing ran on six threads from the global route above. The first iteration ended with 21,106 violations, most of them on M2::

   [INFO DRT-0199]   Number of violations = 21106.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0   1429      0    263      0    121      0      2
   Metal Spacing       30    514      0    990      0    376      0     30
   Short                0   1995     81    499     10    347      9     23
   eolKeepOut           0   7338      0    885      0    579      0     15
   [INFO DRT-0267] cpu time = 03:12:06, elapsed time = 00:32:48

The second iteration had brought the count to 12,618 at 60% when the run was stopped for want of time, so whether it converges is not known. Each iteration takes about half an hour at this size. M2 carries 40% of its global-route capacity and most of the end-of-line and short markers, so the next attempt should lower the global router's M2 capacity (a layer adjustment in the global-route hook) before routing again, and judge it at global route first. Nothing after the global route was written to the repository, and no DRC, LVS or extracted timing exists for the tile.
