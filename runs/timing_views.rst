Timing views and the flat-timing gap
====================================

Flat timing (``scripts/flat_timing.sh``) on the hand-off of cluster-eco-7, which sign-off passed in cluster-signoff-8, missed setup by 19.1 ps at SS in ``func`` on one path, from the top's core reset synchronizer to tile 3's reset register (runs/cluster_clock_tree.rst). The top's own timing, on the tile's Liberty view, gave the same path more than the ECO's 5 ps margin, so the view read it at least 24.1 ps better than flat timing. This record gives the cause read since, the fix in the flow, and what has and has not been run on it.

Cause
-----

The views are written by OpenROAD's ``write_timing_model`` (``flow/views.tcl``). Its source in OpenSTA (``MakeTimingModel::saveSdc``) moves the port delays, the port loads and the derating factors out of the session while it builds the model, and puts them back afterwards. Each setup or hold arc from an input to the clock is the worst, over every endpoint that the input reaches, of the inner data delay less the capture clock's delay plus the register's own check, all without the level's ``set_timing_derate -early 0.95 -late 1.05``. The level above derates the view's delay arcs as cell delays, but a check arc is not a delay and is not derated, so a path into a level is read better than flat timing by 5% of its inner data delay plus 5% of its inner clock delay, at setup and at hold alike.

This was shown in sta on a small block written for the purpose (``tests/cases/view_derate_block.v``: two clock buffers, two data buffers, three registers): its view came out the same with and without the derate in the session, but for the library name, and the launch register of a level above (``tests/cases/view_derate_top.v``) read, at SS with the derate:

.. list-table::
   :header-rows: 1

   * - the block as
     - setup slack
     - hold slack
   * - netlist (flat timing)
     - 774.87 ps
     - 10.51 ps
   * - the model writer's view
     - 782.29 ps
     - 17.22 ps
   * - the view with the derate on its check arcs
     - 777.22 ps
     - 14.19 ps

On the reset path into tile 3 the tile's inner data delay is about 300 ps (two hold cells of 172.4 and 105.2 ps and the port buffer) and its inner clock delay about 260 ps, so the derate alone accounts for about 28 ps, more than the 24.1 ps gap that the miss implies.

The model writer also times the level with an ideal transition on every input and on the clock pin, and writes each check arc as one figure, so the level above cannot apply the transition that its own wires give a pin. That matters at a tile: on the top's placed and clock-tree database of a scratch cluster build (commit 27ebd5d, on views of the tile's 4_cts database; not a flow result), the 716 tile input pins read a median transition of 196.8 ps at SS (placement parasitics), 650 of them over 80 ps, with 216.3 ps at tile 3's ``rst_n``; the tile clock pins read 88.2 to 130.6 ps. The small block above, with a 40 fF load on the net into its inputs, read setup 645.71 ps on the model's view against 584.32 ps flat.

Fix
---

``flow/view_checks.tcl``, called by ``flow/views.tcl`` once the model and the latency file are written, computes every check arc again the way the model writer does, from each input and its rising and falling edge, over every clock that the level has. First it does so with the session's derate at each point of a grid of transitions, 0 and 100 ps at the clock pin and 0, 100, 200 and 400 ps at the input; then after ``unset_timing_derate`` at ideal transitions. That last figure must equal the model's own, arc for arc, within 0.01 ps, and every grid point must find the same arcs, or the view is not written. Each arc is then rewritten as a 2 x 4 table over ``related_pin_transition`` (the clock pin) and ``constrained_pin_transition`` (the input), which the level above looks up at the transitions it computes. Each arc's model figure, its derated figure at ideal transitions and at 400 ps go to ``views_CORNER_checks.rpt`` in the flow's reports folder. The view session also drops the level's port delays with its port drivers: the model writer sets them aside in any case, and the tile's view at 4_cts was the same with and without them. The first form of the step replaced the session's port delays, which the tile's constraints give against a reference pin; two of the first three runs of it at 4_cts, started side by side, stopped in OpenSTA (segmentation fault and abort in ``ArrivalVisitor::enqueueRefPinInputDelays``), and one passed. The sign-off command's SDC helper states the cause ("OpenSTA crashes some time after an input delay that had a reference pin is deleted") and refuses such a deletion where it is loaded; the view session reads a written SDC without it, so the port delays are now left out of that SDC instead. Those side-by-side runs also wrote the same constraint file at the same time, which was not ruled out as a cause.

``scripts/view_checks_test.sh`` runs in CI. It writes the small block's view both ways and times the level above on the netlist (flat), on the model's view and on the rewritten view, with sharp edges, with 40 fF on the net into the block's inputs and with 20 fF on the clock net. Into the block, the rewritten view must read setup and hold within 1.5 ps of flat timing and no further from it than the model's view; a view whose first setup or hold figure was changed to 1 ps must be refused. Its last run:

.. list-table::
   :header-rows: 1

   * - case
     - flat (setup / hold)
     - model's view
     - rewritten view
   * - sharp edges
     - 774.66 / 10.31 ps
     - 781.70 / 17.60 ps
     - 776.10 / 10.36 ps
   * - 40 fF on the inputs' net
     - 584.32 / 113.72 ps
     - 645.71 / 112.27 ps
     - 584.29 / 114.88 ps
   * - 20 fF on the clock net
     - 777.56 / 3.71 ps
     - 761.25 / 36.59 ps
     - 777.78 / 4.87 ps

Seen to fail: with the tables filled with the model's own figure in a copy of the flow, the test printed ``view checks test: data load 0 fF, clock load 0 fF: max slack on the view 781.70 ps, flat 774.66 ps, the model's own 781.70 ps FAIL`` and stopped; the changed arc is refused with ``view checks: d clk rise hold rise is 1.00000 ps in the model and 14.82051 ps by the search``. A grid of 0, 25 and 100 ps at the clock pin and 0, 150 and 400 ps at the input was also tried on the small block and failed the test (setup into the block 777.06 ps against 774.66 flat), so the grid stays at 2 x 4.

On the tile
-----------

The step was run on the tile's own databases of the rebuild from an empty build/ (runs tile-grt-6, tile-drt-6, tile-eco-6 in runs/runs.csv), in sessions of their own at SS:

- the first form (derate only, scalar arcs), at 3_place (ideal clocks): 706 check arcs, largest shift +3.40 ps, the search within 0.00001 ps of the model on every arc (73 s);
- the first form at 4_cts (propagated clocks, placement parasitics): largest shift +26.64 ps at SS, +19.48 and +15.48 ps at the other two corners, the search within 0.00002 ps (207 to 235 s a corner);
- the tables at 4_cts (3 threads, 638 s): 706 arcs, the derate alone +17.09 to +26.64 ps, the search within 0.00002 ps. ``rst_n`` falling, the edge of the failing path: setup -33.99 ps in the model's view, -8.84 ps derated at ideal transitions, +61.27 ps at 200 ps on the pin and +123.39 ps at 400 ps (clock pin at 0 ps).

What is left
------------

The delay arcs from the clock pin to the outputs stay as the model writer wrote them: underated, which is right, since the level above derates them as cell delays, but at an ideal transition on the clock pin, and one figure serves setup and hold. On the tile at 4_cts a 100 ps transition on the clock pin made every output 12.6 to 15.6 ps later (median 15.6 ps) at SS. On the small block with 20 fF on its clock net, the model's view read setup out of the block 714.23 ps against 682.58 ps flat, and hold 117.56 ps against 141.99 ps. A first attempt at tables over the clock pin's transition for these arcs read setup out of the block within 0.4 ps of flat with sharp edges but hold 3.8 ps better than flat, and was not kept. Setup from a tile's outputs is thus read better than flat timing by about 0.16 ps for each ps of transition at the tile's clock pin, and only flat timing judges it.

Not run yet: the tile's final views from this step, the cluster on them, and flat timing on the result.
