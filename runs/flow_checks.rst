Flow and floorplan checks on bad inputs
=======================================

Each check was run once on a placed tile with one fault put in by hand, to see it fail. The faults were made in scratch sessions on a copy of the placed database and are not part of the flow.

Floorplan check
---------------

scripts/check_floorplan.tcl (make check-tile) on the placed tile with the east activation SRAM turned to R180::

   ok   activation SRAM west of middle     u_activation0.u_macro R0, pins west
   FAIL activation SRAM east of middle     u_activation1.u_macro R180, pins east
   ok   scan chains                        4 stitched, 4 planned
   floorplan check: 1 failed

The same script on the unchanged database passes every item (52.5% utilization, macro places and orientations, keep-outs, port edge and order, routing layers, four chains), and on the placed cluster too (tile rows and mirroring, channel, SRAMs in the spine, five chains). On its first cluster run it counted four of five chains, because it did not follow the repeaters that repair had put on a chain; it now walks through buffers.

Checks after global placement
-----------------------------

flow/flow_checks.tcl runs in the placement step after global placement and stops the flow on any problem. Each fault below was added to the same database before the checks ran.

.. list-table::
   :header-rows: 1

   * - fault
     - tool lines
   * - none
     - ``flow check: constraints, macros and supplies clean``
   * - a flop's clock pin cut (unconstrained endpoint)
     - ``mode check: mxu_tile_func: unconstrained endpoint u_fill.response_data_q[0]$_DFF_P_/D``
   * - an extra mode SDC naming a register that does not exist
     - ``mode check: bad_mode: [WARNING STA-0363] pin 'u_command.no_such_register*/D' not found.``
   * - an activation SRAM moved 2 um west and left unfixed
     - ``flow check: macro u_activation1.u_macro overlaps u_activation0.u_macro``
   * - the vias from the grid onto an index SRAM removed
     - ``flow check: u_index0.u_macro/VDD has no via to the grid``

Every faulty run ended with ``flow checks failed`` and a non-zero exit.

Not covered
-----------

OpenSTA does not report an output port that has no output delay, so such a port passes check_setup; the sign-off run judges port budgets. In shift mode OpenSTA passes no clock through a clock gate whose test enable is held high, so the registers behind the tile's 90 gates and the endpoints fed only by them are counted and left to sign-off instead of failing the check.
