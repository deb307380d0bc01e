Lane count
==========

The lane count was set after trial synthesis of the full tile. Both trials used the tile's flow as committed, with only ``LANES`` changed, and were placed on floorplans sized by the same rule.

.. list-table::
   :header-rows: 1

   * - LANES
     - synthesized cells
     - placed standard cells (taps aside)
     - placed instances
   * - 16
     - 45,000 (RTL of commit 99c8344 and later working copies)
     - 45,234
     - 47,351
   * - 12
     - 38,762
     - 37,779
     - 39,759

The estimate is 26,000 cells a tile and the ceiling 52,000. Twelve lanes is the count in the accepted range that comes nearest the estimate, so ``LANES`` is 12. The unpacker, crossbar, fill and BIST logic do not scale with the lanes, which is why four lanes fewer save only 16%. At 12 lanes a group needs at most 30 index reads and at most 32 lane cycles, so the lanes set the pace, and the virus run reads 32.9 cycles a group against the 40-cycle target (``signoff --only bench``, figure ``bench_group_cycles``, commit b04a8eb). At 16 lanes the same bench, with the older sender order, read 43.5.

The placed counts come from an OpenROAD count of the placed databases (a trial placement of the 12-lane tile with the committed flow and ``VERILOG_TOP_PARAMS = LANES 12``, and the tile flow's own 3_place at 16 lanes, both at the same stage). The synthesized count at 16 lanes changed from run to run while the tile's pipeline was being reworked, so it is given to the nearest thousand.
