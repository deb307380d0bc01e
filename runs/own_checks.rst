Project checks on planted faults
================================

scripts/check_faults.sh copies the final netlists, databases and parasitics of both levels, the tile's placed database and both levels' IR voltage files into build/faults. It then plants one fault in a copy for each of the project's own checks and runs the unchanged check on that copy through the check's own variables or arguments. A fault counts as caught only when the check exits non-zero and also prints the failing line of the judgement that the fault breaks, so a crash or a missing file is not a catch. The whole script was run once, as ``taskset -c 0,1 scripts/check_faults.sh``, on the hand-off in build/ at that time. The first run caught 12 of 13 faults and exited 1. utilization.tcl then gained its die check, and a second run caught all 13 and exited 0.

Faults and failing lines
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - fault
     - failing line
   * - scan_shift.sh (tile)
     - SI of the tile's first scan flop in the netlist (bist_done_q) moved to the net on its own D pin
     - ``mxu_tile scan chain 3: broken after 1468 flops: net _06223_ reaches no scan input (limit 0 faults) FAIL``
   * - scan_shift.sh (tile)
     - SE of g_lane[0].u_lane.accumulator[5] tied to 0, chain left whole
     - ``mxu_tile scan chain 3: 129 of 256 bits wrong after 1610 shifts (limit 0) FAIL``
   * - flat_timing.sh, ``func`` at SS only
     - clk period in a copy of the cluster's func SDC cut from 888 to 700 ps
     - ``flat setup WNS func slow: -185.2 ps (limit 0) FAIL``
   * - slvt_share.py
     - every LVT and RVT cell of both netlists renamed to its SLVT variant
     - ``slvt share mxu_tile: 100.0% (limit 35%) FAIL``
   * - utilization.tcl, placed tile
     - floorplan rewritten by initialize_floorplan at 43% utilization, core 213.03 x 106.38 um
     - ``utilization mxu_tile placed: 43.1% (limit 53% +- 1.5) FAIL``
   * - utilization.tcl, placed tile
     - die widened from 197.1 x 100.71 to 295.65 x 100.71 um, rows unchanged
     - first run: none, missed; second run: ``outline mxu_tile: die 295.650 x 100.710 um, 29774.9 um2 (limit 22200 um2), margins 2.16/100.71/2.16/2.16 um FAIL``
   * - channel_width.tcl
     - u_tile1 moved 10 um east
     - ``channel u_tile0-u_tile1: 15.412 um (limit 12 um) FAIL``
   * - pin_check.tcl, final tile
     - pins res_data[19] and fill_rsp_data[20], neighbours in the pin order, swapped
     - ``pin order mxu_tile: position 100 holds fill_rsp_data[20] where res_data[19] belongs (limit the order of pin_order.txt) FAIL``
   * - ir_maps.sh
     - one tile cell (hold10032) given 100 mV of VDD drop in a copy of the tile's voltage file
     - ``ir_VDD: 25.804 % (tile 19.841 % + top 5.963 %), limit 3.00 % FAIL at 1.25 x virus power``
   * - xcheck.sh
     - RTL copy with res_out_head taken out of the egress reset
     - ``XCHECK FAIL: unknown control output in 43 of 363 cycles checked``
   * - fill_latency.sh
     - RTL copy with two more register stages on the tile's fill response
     - ``FILL_LATENCY FAIL: 7 cycles without contention, limit 6``
   * - dft_report.py
     - ce_in of the tile's u_activation0.u_macro left unconnected
     - ``DFT FAIL: mxu_tile has 3 connected collars, expected 4; mxu_cluster reaches 18 connected collars, expected 22``
   * - accumulate_loop.tcl
     - ``set_multicycle_path 2 -setup`` through the QN pin of lane 0's accumulator bit 5, added to a copy of the tile's func SDC
     - ``accumulate loop: slack 42.97 ps at SS, 288 loop paths in 12 lanes, 1 problems, FAIL`` (second run, on the rerouted tile)

The test of the views' check arcs (``scripts/view_checks_test.sh``, in CI) was seen to fail apart from check_faults.sh, on a small block of its own (runs/timing_views.rst):

.. list-table::
   :header-rows: 1

   * - check
     - fault
     - failing line
   * - view_checks_test.sh
     - the first setup or hold figure of the block's model changed to 1 ps before the step reads it (built into the test)
     - ``view checks: d clk rise hold rise is 1.00000 ps in the model and 14.82051 ps by the search``
   * - view_checks_test.sh
     - the step's tables filled with the model's own figure, in a copy of the flow
     - ``view checks test: data load 0 fF, clock load 0 fF: max slack on the view 781.70 ps, flat 774.66 ps, the model's own 781.70 ps FAIL``

The layout faults were added with ``scripts/layout_gaps.py`` and were run alone, as ``CHECK_FAULTS_ONLY=layout scripts/check_faults.sh``, on the hand-off layouts of run clean-2; the rest of the script was not run again then. Both were caught:

.. list-table::
   :header-rows: 1

   * - check
     - fault
     - failing line
   * - layout_gaps.py, cluster
     - the first 0.032 um north pin shape (M7, pin datatype 251) widened to 0.064 um in a copy of ``build/mxu_cluster/layout.gds``
     - ``FAIL M7.W.3 1 pieces of a width of an even number of 32 nm minimum widths across horizontally: (372.528, 297.610)``
   * - layout_gaps.py, tile
     - an M2 wire 18 nm wide whose tip stands 20 nm from the side of a wide M2 shape, 2 um beyond the die's south-west corner, in a copy of ``build/mxu_tile/layout.gds``
     - ``FAIL M2.S.2 1 gaps under 25 nm between a short edge (under 37 nm) facing a long one: (-1.500, -1.991)``

The script's own test (``scripts/layout_gaps_test.sh``, in CI) fails it on 13 planted rule breaks in a generated layout (runs/layout_rules.rst).

Notes on the catches
--------------------

Flat timing and the IR maps fail on the hand-off as it is, and both have rows in signoff/pending. In this run the untouched judgements failed as before (``flat hold WNS func slow: -15.6 ps (limit 0) FAIL`` and ``ir_VSS: 6.220 % (tile 0.459 % + top 5.761 %), limit 3.00 % FAIL``), so the script accepts only the line that carries the fault. For flat timing that is the setup WNS, which signoff/pending gives as +2.8 ps on the hand-off. For the IR maps it is the VDD verdict with the planted tile share of 19.841%.

The scan chain cut was found by the netlist trace in scan_chains.py before anything was simulated. The scan enable tied low leaves the trace whole, so that fault shows that the shift simulation itself catches a chain that does not shift.

The multicycle path names its pin through a wildcard (``g_lane[0].u_lane.acc*[5]$_SDFF_PN0_/QN``), so the check's scan of the SDC text lists it without marking it. The check caught it from the exceptions that the timer holds (``the timer holds a set_multicycle_path that matches the loop``). The loop's slack stayed positive, so the verdict rests on the exception alone.

Fault missed in the first run
-----------------------------

utilization.tcl measures both the outline and the utilization on the core area, which OpenDB takes from the rows, and never reads the die. A die half as wide again, with the rows left as they were, therefore passed::

   die before: 197100 x 100710, core 192780 x 96390
   die after: 295650 x 100710, core 192780 x 96390
   outline mxu_tile: 2.000:1 (limit 2:1) PASS
   utilization mxu_tile placed: 52.5% (limit 53% +- 1.5) PASS

The same log shows that the hand-off's placed tile has a die of 197.1 x 100.71 um, which is 1.957:1. The outline of 2.000:1 in the README is the core's. utilization.tcl now also judges the die: its margins must be equal on every side and its area within the locked goal of 22,200 um2 (the tile's die is 19,849.9 um2), which caught the widened die in the second run. The 2:1 stays the core's, as in the locked goal's own sizing (a 2:1 core with a margin on every side).

Not checked
-----------

Every check took a bad input. xcheck.sh and fill_latency.sh take a copy of the RTL tree as their first argument. They always work in build/checks/xcheck and build/checks/fill_latency, so the script sets those folders aside and puts them back after the faulted run. The following were not faulted:

* scan shift on the cluster (the run used ``SCAN_SHIFT_LEVELS=mxu_tile``), and flat timing in ``shift`` and at FF
* utilization.tcl on the final databases. After the clock tree it judges only the tile's outline, and on the cluster it sets no limit, so that run can fail only on a missing or empty database.
* the cluster's pin sides and order, and the channel between u_tile2 and u_tile3
* slvt_share.py on a database, and the scan and clock-gating parts of dft_report.py
* the VSS maps and the cluster's own voltage files in ir_maps.sh
* the SDC text scan of accumulate_loop.tcl, which the fault was written to pass
