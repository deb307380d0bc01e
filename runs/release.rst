Release 1.0: the release runs
=============================

Run release-4: ``signoff run signoff/LEVEL.toml --release`` at both levels, side by side (``-j 4`` for the tile, ``-j 8`` for the cluster), on commit a1464ad, in a clone of that commit whose build/ held the results of run clean-1 (``make signoff`` from a clean clone of commit 5379957 and an empty build/). No file under rtl/, constraints/, flow/, views/ or signoff/ changed between 5379957 and a1464ad; the commits between them change documents and records, the bench (tb/mxu_cluster_tb.sv, the BIST run's fault mode in tb/models, designs/\*.json) and the generated cases. The tile's run took 16 min 48 s and the cluster's 27 min 38 s. The check lines, without their notes::

   signoff 1.6d: mxu_tile (block, asap7); logs in build/release4/mxu_tile
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 19 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    6 of 6 items passed, 24 s
   PASS  grid         7 of 7 items passed, 29 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  lvs          7 of 7 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 149 s
   PASS  parasitics   3 of 3 items passed, 320 s
   PASS  electrical   13 of 13 items passed, 320 s
   PASS  slack        36 of 36 items passed, 320 s
   PASS  corners      11 of 11 items passed, 320 s
   PASS  crossings    2 of 2 items passed, 473 s
   PASS  routing      6 of 6 items passed, 548 s
   PASS  macros       11 of 11 items passed, 567 s
   PASS  coverage     3 of 3 items passed, 601 s
   PASS  power        3 of 3 items passed, 646 s
   PASS  rtl          6 of 6 items passed, 657 s
   PASS  bench        15 of 15 items passed, 680 s
   PASS  exceptions   3 of 3 items passed, 690 s
   PASS  clocks       10 of 10 items passed, 691 s
   PASS  constrained  19 of 19 items passed, 691 s
   PASS  sdc          20 of 20 items passed, 691 s
   PASS  ir           2 of 2 items passed, 821 s
   PASS  gatesim      24 of 24 items passed, 833 s
   PASS  drc          3 of 3 items passed, 920 s
   PASS  mutants      2 of 2 items passed, 1002 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mxu_tile: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff 1.6d: mxu_cluster (block, asap7); logs in build/release4/mxu_cluster
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 20 s
   PASS  placement    4 of 4 items passed, 20 s
   PASS  structure    6 of 6 items passed, 31 s
   PASS  design       14 of 14 items passed, 39 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  crossings    7 of 7 items passed, 83 s
   PASS  parasitics   3 of 3 items passed, 121 s
   PASS  electrical   13 of 13 items passed, 122 s
   PASS  slack        36 of 36 items passed, 123 s
   PASS  corners      11 of 11 items passed, 127 s
   PASS  equiv        6 of 6 items passed, 179 s
   PASS  coverage     3 of 3 items passed, 320 s
   PASS  bench        16 of 16 items passed, 325 s
   PASS  power        4 of 4 items passed, 327 s
   PASS  gatesim      24 of 24 items passed, 332 s
   PASS  macros       15 of 15 items passed, 361 s
   PASS  constrained  19 of 19 items passed, 378 s
   PASS  clocks       16 of 16 items passed, 378 s
   PASS  exceptions   3 of 3 items passed, 379 s
   PASS  sdc          21 of 21 items passed, 380 s
   PASS  routing      6 of 6 items passed, 431 s
   PASS  rtl          6 of 6 items passed, 459 s
   PASS  lvs          7 of 7 items passed, 496 s
   PASS  ir           2 of 2 items passed, 538 s
   PASS  mutants      2 of 2 items passed, 1049 s
   PASS  drc          3 of 3 items passed, 1655 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mxu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The notes of both runs name the seven mutant survivors of runs/mutants.rst and no others. Earlier release runs on the same hand-offs: release-1 (commit 925ec46) and release-2 (commit 84c09f3) passed with the bench as it then was; release-3 (commit 7134216) failed the design check alone, on a thirteenth bench run (runs/mutants.rst).
