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
