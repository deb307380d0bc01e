Layout rules over the whole die
===============================

What the sign-off deck reads
----------------------------

On ASAP7 the sign-off command runs the flow's KLayout deck, and on a die of more than 36 windows of 10 um it runs it on 36 windows or a fifth of them, whichever is more; ``--seed`` draws others. The cluster has 1,230 windows, of which 246 are read in a run. The deck also codes the spacing rules of the design rule manual that depend on the length of the facing edges (M1 to M3 S.2 to S.4, M8 and M9 S.2) with a filter that drops every marker touching a long edge, so a short edge facing a long one at any gap, and most pairs of short edges, are never reported.

Both levels therefore carry a pending row under ``drc`` whose reason starts with ``tool:``, and ``scripts/layout_gaps.py`` stands in over the whole die of each level's hand-off layout. It measures:

- the W.3 rule of M4 to M7 (no width across the routing direction of an even number of minimum widths, up to the layer's maximum width), on every piece whatever its length;
- on M2 and M3, S.2 (a short edge of 36 nm or less facing a long one, 25 nm), S.3 (two short edges of 24 to 36 nm, 27 nm), S.4 (two under 24 nm, 31 nm) and, for two short edges of which one is under 24 nm and the other 24 to 36 nm, which the manual does not name, 27 nm;
- on M8 and M9, S.2 (an edge under 80 nm facing one of 80 nm or more, 43 nm) and S.3 (two under 80 nm, 46 nm).

Gaps are measured between edges that face each other over a common stretch (the projection metric). Corners that face each other fall under the manual's corner rule (S.6 on M1 to M3, 20 nm), which the deck reads in its windows. Not measured: M1, whose short-edge rules the kit's cells break themselves; the tip rules of M4 to M7 (S.3 to S.5), which the router breaks in the flow's own blocks too and which the sign-off command does not judge; spacing between two long edges, which the deck reads in its windows.

``scripts/layout_gaps_test.sh`` (in CI) writes two layouts with ``tests/cases/layout_gaps_cases.py``: ``bad.gds`` breaks each of 13 rules once by a nanometre or a minimum width, and the script fails on exactly those 13; ``good.gds`` draws the same shapes at the smallest legal size or gap and passes; both hold two wire tips on neighbouring tracks, 27 nm apart corner to corner, which must not be flagged; a missing GDS exits 2. ``scripts/check_faults.sh`` plants a 0.064 um north pin in the cluster's hand-off layout and a 20 nm tip-to-side gap on M2 in the tile's.

M7.W.3 at the cluster's north edge
----------------------------------

``flow/mxu_cluster/pins.tcl`` drew each north pin 0.064 um wide and 0.4 um long on M7, two minimum widths, which M7.W.3 bars below 0.641 um. The pins now have M7's minimum width, 0.032 um, the width of the wire on their track (commit 6582b75). The run that put the pins in place also rebuilt both levels from an empty build/ (run clean-2, below).

Supply-grid pads on M3
----------------------

Measured on the flow's own streams (``final.gds``), every M3.S.2 marker lay at a pad of a via array of the supply grid: the arrays that join the M2 rails to the M5 straps have an M3 pad 90 nm wide and 34 nm tall over three V2 cuts, so its sides are short edges, and the router, which reads them as the sides of a wide shape, runs wires 21 nm beside them.

.. list-table::
   :header-rows: 1

   * - layout
     - via-array pads
     - M3.S.2 on the flow's stream
     - after ``flow/gds_pads.py``
   * - the flow's own gcd design on ASAP7 (stock configuration, run here for comparison)
     - 56
     - 8
     - 0
   * - mxu_tile (run clean-2)
     - 9,584
     - 1,555
     - 0
   * - mxu_cluster (run clean-2), tiles included
     - 19,482 at the top, and 9,584 in each of the four tile cells
     - 8,035
     - 0

No other rule measured here had a marker on either level, and M7.W.3 had none on the cluster's stream with the 0.032 um pins. Pin shapes (datatype 251) count as metal in every measurement. ``flow/gds_pads.py`` writes the hand-off layout ``build/LEVEL/layout.gds`` from the flow's stream: each pad grows by 4 nm in height, split between bottom and top in the first of 2/2, 1/3, 3/1, 0/4 and 4/0 nm that keeps 25 nm of projected clearance above and below and 18 nm all round to every other M3 shape. At 38 nm the pad's sides are long edges, for which the router's 21 nm meets M3.S.1 (18 nm). In the tile, 9,583 pads grew 2/2 and one 3/1, since a wire's tip stood 26 nm above it; at the cluster's top all 19,482 grew 2/2; no pad was left. Named first, the cluster's pass had at first also widened the tiles' pads in the cluster's own cell; the script now widens a named cell before any named cell that holds it (commit f9ccfb7), and the tile cell in the cluster's layout has the same M2 to M4 shapes as the tile's own layout (an XOR of the two cells found no difference). The added boxes lie in the cell whose pads they widen, so the cluster's layout carries the tiles' widened pads in the tile cell, as the tile's own layout does. The database is not changed, and the flow's stream (``final.gds``) is still what the cluster's GDS merges; a layout streamed again from the database lacks the wider pads. ``scripts/gds_pads_test.sh`` (in CI) runs the script on five generated cases: two free pads grow 2/2, a pad with a tip 26 nm above grows 3/1, a pad boxed in by tips 24 nm above and below is left, reported and fails, a single-cut via is not touched, and a block cell's pad grows in that cell when the top is named first (the earlier order failed this case).

Whether the wider pads break another rule was judged by ``layout_gaps.py`` (all its rules, whole die), by a count of M3 gaps under 18 nm over the whole tile die (none on the stream, none on the hand-off layout) and by the sign-off deck in its windows (both levels pass on ``layout.gds``, below). A run of the flow's deck over the whole tile die was tried and not finished: the whole deck took 13 GB a layout and, run beside the cluster's ECO, exhausted the machine's memory, which killed that ECO (it was run again); a copy of the deck with its metal and via rules alone (made outside the repository) was stopped after 70 minutes, still in the M3 rules. No whole-die run of the deck exists for either level.

Run clean-2
-----------

``make signoff`` from an empty build/ on a new machine (15 cores at 2.6 GHz), started on commit 6582b75. Its tile hand-off came 1 h 35 min after synthesis started, with views byte-identical to the committed ones. The run was stopped once, after the cluster's detailed route, to add the hand-off layout (commit 2195ee6), and continued from its saved stages. The cluster's ECO was then killed once by memory exhaustion, which two runs of the flow's whole deck (13 GB each) beside it had caused, and was run again: 94 threshold swaps, no cell added, setup +15.2 ps and hold +17.1 ps on the ECO's own figures, the whole level routed again to 0 violations. The first cluster layout was written by the script version that widened the tiles' pads in the top cell; it was written again by commit f9ccfb7, and the cluster's sign-off and the project's checks were then run by ``scripts/signoff.sh`` as ``make signoff`` runs them.

- ``signoff run signoff/mxu_tile.toml`` on ``build/mxu_tile/layout.gds``: SIGNOFF PASS in 1,521 s (setup +8.1 ps at SS, hold +10.2 ps at FF, 0 judged DRC markers on 44 of 220 windows), the same figures as tile-signoff-12.
- ``signoff run signoff/mxu_cluster.toml`` on ``build/mxu_cluster/layout.gds``: SIGNOFF PASS in 2,122 s (setup +15.0 ps at SS, hold +17.1 ps at FF, port skew 32.6 ps, clock-pin slew 23.6 ps, IR 1.40%, 0 judged DRC markers on 246 of 1,230 windows). Each level's notes say that nothing fails under its ``tool:`` row of ``drc``.
- ``scripts/layout_gaps.py``: 0 markers on both hand-off layouts; 1,555 (tile) and 8,035 (cluster) M3.S.2 markers on the flow's streams, and no other.
- ``signoff run signoff/mxu_cluster.toml --only drc --seed 4 --out build/probe/drc_seed4`` on the cluster's hand-off layout (run drc-seed4-1): drc passed, 3 of 3 items, on 246 windows, in 4,618 s beside other runs. Which windows that seed draws was not read, so whether they hold the place of the first M7.W.3 marker at (4.176, 297.810) um was not checked here.
