Lagos-MXU integration notes
===========================

The cluster is delivered as one hardened block, ``mxu_cluster``, that holds four copies of the hardened partition ``mxu_tile``. The chip places 64 clusters. Each cluster abuts its NoC router on the north edge and takes its register port on the west edge. This document lists what the chip team needs to place, connect, time and drive the block. The port-level behaviour is given in the *Lagos-MXU interface*.

Views
-----

``make handoff`` builds the views of both levels into ``build/LEVEL`` and lists them in ``build/LEVEL/manifest.txt`` with their corner, mode and digest. Each level delivers the same set.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``layout.gds``
     - the routed block; the cluster's holds the tiles' layout. It is the flow's stream of the final database (``final.gds``, also delivered) with the supply grid's M3 via-array pads made 38 nm tall by ``flow/gds_pads.py``, as extra shapes on each pad's own net that the database does not hold; a layout streamed again from the database lacks them and breaks M3.S.2 beside those pads
   * - abstract
     - ``views/LEVEL.lef``
     - pins, obstructions and the power pins on the top supply layer
   * - timing
     - ``views/LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - each corner written in a session of its own, from the level's constraints with every ``set_driving_cell`` left out, so that no arc counts a port driver; each setup and hold arc is written again by ``flow/view_checks.tcl`` with the level's on-chip-variation derate (0.95 early, 1.05 late) on its inner data and clock delay, as a table over the clock pin's and the input's transition, since the model writer leaves the derate out and writes one figure at an ideal transition. The delay arcs carry no derate, since the level above derates them as cell delays. ``scripts/view_checks_test.sh`` shows the rewritten view within 1.5 ps of flat timing on a small block
   * - netlist
     - ``final.v``, ``final_pg.v``
     - the final netlist with scan, without and with supply pins
   * - parasitics
     - ``final.spef``
     - extracted from the final layout; the kit has one set of RC rules for all corners
   * - constraints
     - ``constraints/LEVEL_func.sdc``, ``constraints/LEVEL_shift.sdc``
     - the block's own constraints, one file for each mode
   * - pin order
     - ``flow/pin_order.txt``, ``flow/noc_pin_order.txt``
     - the tile's spine edge and the cluster's NoC edge, west to east

The chip's tree must reach ``clk`` early by the cluster's mean register latency, and ``reg_clk`` by its own. In run cluster-signoff-14 these were 467.4 ps (SS), 360.8 ps (TT) and 301.1 ps (FF) at ``clk``, and 58.1 ps, 42.5 ps and 34.0 ps at ``reg_clk``. Inside each tile the registers sit 260.6 ps (SS), 195.6 ps (TT) and 159.4 ps (FF) after the tile's clock pin (``views/mxu_tile/mxu_tile_*_latency.tcl``), and the top's tree reaches the tiles' pins early by that much. Port budgets count from those means.

SRAM timing in every view rests on a typical-only Liberty view of the macros with a 10% derate, so slacks that depend on it are estimates.

Placement and abutment
----------------------

The NoC and result pins lie on the north edge in the order of ``noc_pin_order.txt``, so that the router's pins can face them without crossing. The register port, both clocks, both resets, ``scan_en`` and the scan pins lie on the west edge at the height of the spine. Every signal of the cluster stays at or below M7. M8 and M9 carry only power and are left to the chip's bump grid.

Power
-----

The cluster's grid ends in 2 um M9 straps at a 7.2 um pitch (a VDD and a VSS strap in each pitch), which are its supply pins. Bumps stand at a 50 um pitch, VDD and VSS in a checkerboard, each on a pad of 25 um square (half the pitch). Three or four M9 straps of each net lie under a pad, and a pad must join only the straps of its own net. The sign-off analysis feeds every pad on those straps at points 2.5 um apart, as listed in the ``[power]`` table of ``signoff/mxu_cluster.toml`` (written by ``scripts/bump_sources.tcl``).

The pad lattice has its columns at x = 1.97 + 50 k um and its rows at y = 22.96 + 50 j um in the cluster's coordinates, and a pad is VDD where i + j is even, counting i from the column at 51.97 um and j from the row at 22.96 um. The columns then pass within 1.26 um of the four tiles' middles, where the analysis draws each tile's current. The chip must place every cluster on that phase of its bump grid, for example on a cluster pitch that is a multiple of 50 um in both directions.

The static drop limit of 3% at 1.25 times virus power is split as 1.6% for the top and 0.8% for each tile at 1 times virus power. The chip's bump and package drop must be budgeted on top of that.

Clocks and resets
-----------------

``clk`` and ``reg_clk`` are asynchronous. Each must run while its reset is held, because both resets are synchronized on assertion and release. A reset must stay low for at least 20 ns. In ``shift`` mode both clock pins are driven at 100 MHz, ``scan_en`` is high and both resets are held inactive.

Software rules
--------------

The block checks the hazards inside a tile itself. The sender must keep these rules for correct operation.

- Rewrite a staging word only after the fill-complete record of every fill that reads it has arrived, or after a core reset, which ends every fill. The fill-complete records of the fills that a core reset cuts never arrive.
- Send index fills and the jobs that use them in the order of the tile's two index buffers, which alternate from buffer 0 after reset, and set ``last`` on the final job of each block.
- Send an index fill only after the last job of the block that holds its buffer, which is the block two before it. The tile takes commands in order, so a fill sent earlier waits for a job that stands behind it, and the tile stops. Once the tile's queue and its dispatch queue in the top are full, the next command for that tile holds up every flit at the ingress, and only a core reset recovers. For example F1 F2 F3 J1 J2 J3, with one job a block, stops at F3.
- Start BIST only when no result is expected, because BIST destroys the contents of all 22 macros.

To hold every tile at the throughput target, the sender should also keep these.

- From a reuse of two, send each block's index fill after the second job of the block before it (F1 J1 J2 F2 J3 J4 J5 F3 and so on), so that the fill has two jobs' time. A fill sent later holds up the next job.
- Send each job's activation groups in one activation write and one activation fill, of their own or shared with other jobs, and split no job's groups over several writes or fills.
- Use a one-group weight block for at least five jobs, and a larger block for at least three. A one-group block used by four jobs holds the target only when the activation groups of all four come in one write and one fill. A reuse of two, or a new block for every job, does not hold the target, because the NoC ingress then sets the rate. Each further activation write or fill costs the ingress a cycle, and a write of an odd number of groups one more (specification, Fill bandwidth).
