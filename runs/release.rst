Releases: the release runs
==========================

Release 1.1
-----------

Run release-6: ``signoff run signoff/LEVEL.toml --release`` at both levels on the hand-offs of run clean-2 (runs/layout_rules.rst), with the hand-off layouts ``build/LEVEL/layout.gds``; the tile's run (``-j 4``) on commit f9ccfb7 took about 21 min, the cluster's (``-j 8``, beside the cluster's regular sign-off run, a ``--seed 4`` run of its drc and a CI run) on commit 76ef888 about 46 min. Between those commits and the release's commit no file under rtl/, constraints/, views/, tb/ or designs/ and no configuration under signoff/ changed; ``flow/gds_pads.py`` gained the pin datatype and GDS without timestamps (the same shapes: an XOR of the tile's layout against a new one found no difference on M2 to M4), and the reason text of the two ``tool:`` rows of ``signoff/pending`` changed. Both runs noted that nothing fails under their level's ``tool:`` row of ``drc``. The check lines, without their notes::

   signoff 1.6d: mxu_tile (block, asap7); logs in build/release2/mxu_tile
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  design       14 of 14 items passed, 34 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  grid         7 of 7 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 84 s
   PASS  crossings    2 of 2 items passed, 138 s
   PASS  lvs          7 of 7 items passed, 180 s
   PASS  parasitics   3 of 3 items passed, 501 s
   PASS  electrical   13 of 13 items passed, 502 s
   PASS  corners      11 of 11 items passed, 502 s
   PASS  slack        36 of 36 items passed, 503 s
   PASS  routing      6 of 6 items passed, 578 s
   PASS  rtl          6 of 6 items passed, 583 s
   PASS  macros       11 of 11 items passed, 671 s
   PASS  exceptions   3 of 3 items passed, 758 s
   PASS  constrained  19 of 19 items passed, 758 s
   PASS  clocks       10 of 10 items passed, 759 s
   PASS  sdc          20 of 20 items passed, 759 s
   PASS  coverage     3 of 3 items passed, 788 s
   PASS  bench        15 of 15 items passed, 860 s
   PASS  power        3 of 3 items passed, 886 s
   PASS  ir           2 of 2 items passed, 1013 s
   PASS  gatesim      24 of 24 items passed, 1134 s
   PASS  drc          3 of 3 items passed, 1224 s
   PASS  mutants      2 of 2 items passed, 1374 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mxu_tile: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff 1.6d: mxu_cluster (block, asap7); logs in build/release2/mxu_cluster
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 32 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  structure    6 of 6 items passed, 49 s
   PASS  grid         7 of 7 items passed, 102 s
   PASS  crossings    7 of 7 items passed, 149 s
   PASS  parasitics   3 of 3 items passed, 218 s
   PASS  electrical   13 of 13 items passed, 218 s
   PASS  corners      11 of 11 items passed, 219 s
   PASS  slack        36 of 36 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 294 s
   PASS  bench        16 of 16 items passed, 447 s
   PASS  coverage     3 of 3 items passed, 466 s
   PASS  constrained  19 of 19 items passed, 476 s
   PASS  clocks       16 of 16 items passed, 479 s
   PASS  exceptions   3 of 3 items passed, 508 s
   PASS  sdc          21 of 21 items passed, 510 s
   PASS  macros       15 of 15 items passed, 582 s
   PASS  power        4 of 4 items passed, 602 s
   PASS  gatesim      24 of 24 items passed, 644 s
   PASS  rtl          6 of 6 items passed, 702 s
   PASS  routing      6 of 6 items passed, 776 s
   PASS  lvs          7 of 7 items passed, 864 s
   PASS  ir           2 of 2 items passed, 885 s
   PASS  mutants      2 of 2 items passed, 1718 s
   PASS  drc          3 of 3 items passed, 2787 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mxu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 was withdrawn: its layout (run clean-1) broke M7.W.3 at the cluster's 390 north pins and M3.S.2 beside the supply grid's M3 pads of both levels, which the sign-off deck did not report.

Release 1.0
-----------

Run release-5: ``signoff run signoff/LEVEL.toml --release`` at both levels, side by side (``-j 4`` for the tile, ``-j 8`` for the cluster), on commit 17cefb2, in a clone of that commit whose build/ held the results of run clean-1 (``make signoff`` from a clean clone of commit 5379957 and an empty build/). No file under rtl/, constraints/, flow/, views/ or signoff/ changed between 5379957 and 17cefb2; the commits between them change documents and records, the bench (tb/mxu_cluster_tb.sv, the BIST run's fault mode in the SRAM models of tb/models, designs/\*.json) and the generated cases. The tile's run took 16 min 11 s and the cluster's 27 min 40 s. The check lines, without their notes::

   signoff 1.6d: mxu_tile (block, asap7); logs in build/release5/mxu_tile
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 16 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  grid         7 of 7 items passed, 26 s
   PASS  structure    6 of 6 items passed, 26 s
   PASS  design       14 of 14 items passed, 29 s
   PASS  lvs          7 of 7 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  power        3 of 3 items passed, 380 s
   PASS  crossings    2 of 2 items passed, 434 s
   PASS  bench        15 of 15 items passed, 434 s
   PASS  routing      6 of 6 items passed, 478 s
   PASS  macros       11 of 11 items passed, 478 s
   PASS  coverage     3 of 3 items passed, 480 s
   PASS  parasitics   3 of 3 items passed, 551 s
   PASS  electrical   13 of 13 items passed, 551 s
   PASS  slack        36 of 36 items passed, 552 s
   PASS  corners      11 of 11 items passed, 552 s
   PASS  rtl          6 of 6 items passed, 645 s
   PASS  ir           2 of 2 items passed, 657 s
   PASS  exceptions   3 of 3 items passed, 707 s
   PASS  constrained  19 of 19 items passed, 708 s
   PASS  clocks       10 of 10 items passed, 708 s
   PASS  sdc          20 of 20 items passed, 708 s
   PASS  gatesim      24 of 24 items passed, 803 s
   PASS  drc          3 of 3 items passed, 884 s
   PASS  mutants      2 of 2 items passed, 966 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mxu_tile: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff 1.6d: mxu_cluster (block, asap7); logs in build/release5/mxu_cluster
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 19 s
   PASS  placement    4 of 4 items passed, 20 s
   PASS  design       14 of 14 items passed, 30 s
   PASS  structure    6 of 6 items passed, 31 s
   PASS  equiv        6 of 6 items passed, 49 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  crossings    7 of 7 items passed, 88 s
   PASS  electrical   13 of 13 items passed, 138 s
   PASS  parasitics   3 of 3 items passed, 138 s
   PASS  slack        36 of 36 items passed, 141 s
   PASS  corners      11 of 11 items passed, 142 s
   PASS  coverage     3 of 3 items passed, 288 s
   PASS  exceptions   3 of 3 items passed, 289 s
   PASS  clocks       16 of 16 items passed, 289 s
   PASS  constrained  19 of 19 items passed, 289 s
   PASS  sdc          21 of 21 items passed, 290 s
   PASS  macros       15 of 15 items passed, 293 s
   PASS  bench        16 of 16 items passed, 311 s
   PASS  gatesim      24 of 24 items passed, 318 s
   PASS  rtl          6 of 6 items passed, 319 s
   PASS  power        4 of 4 items passed, 341 s
   PASS  lvs          7 of 7 items passed, 483 s
   PASS  ir           2 of 2 items passed, 525 s
   PASS  routing      6 of 6 items passed, 547 s
   PASS  mutants      2 of 2 items passed, 1038 s
   PASS  drc          3 of 3 items passed, 1657 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mxu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The notes of both runs name the seven mutant survivors of runs/mutants.rst and no others.

On the same tree and hand-offs, ``OWN_CHECKS_ONLY=1 scripts/signoff.sh`` passed the project's 14 checks in 5 min 30 s (run own-checks-15), and ``.ci/run`` in a clean clone of commit 17cefb2 with an empty HOME passed 9 of 9 in 8 min 34 s.

Earlier release runs on the same hand-offs: release-1 (commit 925ec46) and release-2 (commit 84c09f3) passed with the bench as it then was; release-3 (commit 7134216) failed the design check alone, on a thirteenth bench run (runs/mutants.rst); release-4 (commit a1464ad) passed, but that commit's SRAM models used a SystemVerilog string function that Icarus does not read, so ``scripts/xcheck.sh`` and ``scripts/fill_latency.sh`` failed in CI there; commit 17cefb2 writes the same match in plain Verilog.
