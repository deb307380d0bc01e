Cluster static IR drop
======================

Run cluster-signoff-2 read 4.77% (VDD) and 4.61% (VSS) of static drop at 1 x virus power against the top's 1.6%. The worst node was not a cell but the tile instance u_tile1, at the middle of the tile::

   drop/VDD  fail  4.7708 % (at most 1.6), 30.1 mV at u_tile1 (303.222, 51.117)
   drop/VSS  fail  4.6089 % (at most 1.6), 29 mV at u_tile1 (303.222, 50.733)

Cause
-----

The sign-off solver draws each macro's current at one node, tied by a near-zero resistance to the middle of every shape of its supply pins. The tile's supply pins are its 18 M6 straps a rail, each 192.8 um long, so the whole 36.1 mW of a tile (57 mA) enters the top's grid where those straps cross the tile's middle column (x = 100.71 and 303.222 um). The drop is then set by how well the grid carries current from that one column to the bumps, and not by the grid over the tile as a whole. The sources were one 2 um point a bump, on the crossing of the bump's own M8 and M9 straps.

The drop was split by layer with a solver session of the project's own (build only, not committed) on the final database of run cluster-signoff-2, with the kit's resistance per square, sign-off's instance power, the tiles as lumped instances, and the named layers set to almost no resistance. Its first figure equals sign-off's (30.1 mV). VDD only:

.. list-table::
   :header-rows: 1

   * - database, sources
     - worst tile node
     - worst other instance
   * - final, one point a bump (as signed off)
     - 30.1 mV
     - 12.9 mV
   * - final, 25 um pads
     - 21.0 mV
     - 6.9 mV
   * - final, 25 um pads, no resistance in M7 to M9
     - 11.8 mV
     - 3.8 mV

So about 9 mV lay in feeding each bump through a single point, about 9 mV in M7 to M9 carrying the tiles' current out of their middle columns, and the rest (about 12 mV) in the M6 straps and V6 vias between the tiles' middles and the nearest M7 straps, which the old M7 pitch of 10.8 um placed up to 5.4 um away.

Fix
---

A bump is a pad, not a point. At 50 um pitch the pad is taken as 25 um square, half the pitch, and it is fed onto every M9 strap of its own net that it covers, at points 2.5 um apart along each strap (scripts/bump_sources.tcl writes the ``[power]`` table of signoff/mxu_cluster.toml from the floorplan). The pad lattice is shifted so that pad columns pass within 1.26 um of both tiles' middles.

The grid was then changed where the drop lay, each step judged on a new floorplan with the macros' power only (VDD):

.. list-table::
   :header-rows: 1

   * - grid
     - worst tile node
     - worst SRAM
   * - old grid, 25 um pads
     - 20.9 mV
     - 6.4 mV
   * - M7 pairs at a 12.657 um pitch, one pair straddling each tile's middle
     - 14.4 mV
     - 6.6 mV
   * - and the pad columns through the tiles' middles
     - 11.2 mV
     - 6.9 mV
   * - and M8 and M9 at a 7.2 um pitch (the closest that their 1.6 um spacing allows)
     - 8.7 mV (VDD), 8.8 mV (VSS)
     - 5.6 mV, 5.9 mV

At the third step the remaining 11.2 mV split into 3.8 mV in M9, 2.0 mV in M8 and V8, 2.4 mV in M7 and V7, and 3.0 mV in M6, V6 and below, which is what the denser M8 and M9 address. The M7 pitch is 16 times into the 202.512 um between the tiles' middles, so one pair straddles both. M7 is at most 0.64 um wide (M7.W.2) and M8 and M9 at most 2 um (M8.W.5, M9.W.5), so the straps stay at 0.544 um and 2 um.

What was not run
----------------

The layer split was read on VDD only, and the floorplan steps carry no standard-cell current (about 9 mW of the cluster's 191 mW). The solver session of the project's own repeats sign-off's settings as read from its reports; sign-off's own ir check on the routed database gives the figures that count.
