Tile clock tree
===============

The tile placed from the RTL of 11:50 (7,619 flops, 90 clock gates, four scan chains stitched by placement) went through the stock tree builder with clock wires estimated on M5 and a BUFx12f buffer list. The SDC was read again after the tree with the clock tree marked as built, so the port budgets now count from a register at the mean arrival, and setup and hold were then repaired together.

Setup
-----

Before repair 220 endpoints failed, the worst on the enable of a clock gate::

   0* | ... | -259.476 | -32951.6 | -4560.1 | 220 | u_unpacker.u_word_gate.u_icg/ENA
   final | ... | -6.748 | -11.2 | -6.7 | 1 | u_unpacker.u_word_gate.u_icg/ENA

A gate's clock pin sits near the root of its branch and sees about 250 ps less insertion delay than the flops that launch its enable, so an enable computed late in the cycle loses that time. The placed netlist had met timing, so this loss comes from the tree alone. The RTL owners were asked to drive gate enables straight from registers.

Hold
----

3,490 endpoints missed hold after the tree, nearly all on scan inputs, where a chain's flops sit next to each other and the skew between clock-gate branches exceeds the short QN to SI path. The repair inserted 6,400 hold buffers (+4.2% of cell area)::

   final | 1 | 6400 | 0 | +4.2% | 10.005 | 0.000 | g_lane[6].u_lane.accumulator[15]$_SDFF_PN0_/SI
   [INFO RSZ-0032] Inserted 6400 hold buffers.

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS (ps)
     - setup TNS (ps)
     - cell area (um2)
   * - placed
     - +0.1
     - 0
     - 10,841
   * - after the tree, before repair
     - -259
     - -32,952
     - 10,841
   * - after the tree and repair
     - -6.7
     - -6.7
     - 11,132

Notes
-----

The stock report of the tree step is written before the post-tree hook and still shows -307 ps and 2,199 hold misses. The figures above come from a timing session on the written database with the same clock wire setting, which reads hold at +9.9 ps at the fast corner. Without that setting the same session reads -5.7 ps of setup and -34 ps of hold, because the clock wires then take the platform's 51 ohm/um; the extracted sign-off parasitics will decide. The number of hold buffers is high; chaining flops of one clock-gate branch together, and freeing the HB delay cells, are the next things to try. The SRAM clock pins still hang on the tree builder's macro branch. Nothing here is routed, and the SRAM figures rest on the typical-only view with a 10% derate.

Twelve lanes
------------

The 12-lane tile (commit b04a8eb) went through the same tree and repair. The flow's repair ended at +0.8 ps of setup and +10.0 ps of hold with 4,890 hold buffers (+3.6% of cell area)::

   final | 1 | 139 | 0 | 0 | 1 | +0.0% | 0.822 | 0.0 | 0.0 | 0 | u_unpacker.start_q[18]/D
   final | 1 | 4890 | 0 | +3.6% | 10.009 | 0.000 | u_reader.g_entry[2].slot[4]/SI

A timing session on the written database, without the flow's clock wire setting, reads setup met (WNS 0.0 ps) and hold at -10.9 ps at the fast corner on scan inputs (u_unpacker.word[36]/SI). The extracted parasitics of a routed tile will decide between the two.
