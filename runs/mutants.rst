Mutants: the survivors and the BIST fault test
==============================================

The sign-off command draws 30 mutants over all modules and 20 more in control logic at each level, from the RTL's own text, and counts a mutant as caught when a bench run fails or hangs (``signoff help function``). The draw is the default one at both levels; neither the RTL nor the draw was changed for this record.

Before the BIST fault test
--------------------------

The release runs release-1 and release-2 on commits 925ec46 and 84c09f3 (hand-offs of run clean-1) caught 27 of 30 and 17 of 20 at the tile and 27 of 30 and 19 of 20 at the cluster, the figures of tile-signoff-12 and cluster-signoff-14. Three of the survivors lay in the BIST collars' fail recording: the bench had never given BIST a faulty macro, so the compare, the fail flag and the first failing row were never seen to fail.

- tile 10: ``mxu_sram_collar.v:75``, ``compare_pending`` held at 0 in ``u_activation0`` (BIST never sees a mismatch there);
- cluster 5: ``mxu_sram_collar.v:99``, ``!rst_n`` inverted in the logic of ``fail_addr`` in ``u_tile3.u_activation1`` (the row is cleared in every cycle out of reset);
- cluster 100: ``mxu_sram_collar.v:101``, ``!fail`` held at 1 in the logic of ``fail_addr`` in ``u_tile3.u_index1`` (the last failing row is kept instead of the first).

The BIST fault test
-------------------

The project's SRAM models in ``tb/models`` have a fault mode, turned on by ``+sram_fault`` and active only in the macros of tiles 1 and 3 (an instance path that holds ``u_tile1`` or ``u_tile3``): bit 0 of row 0xFE reads as 1, and a write that takes bit 0 of row 0xF0 from 0 to 1 inverts bit 0 of row 0xF8. Under March C- the first wrong value is read at row 0xF8 (read 0 up, after row 0xF0 was written 1), later ones at row 0xFE (read 0 up and down) and again at row 0xF8 (read 1 down), and the last at row 0xFE. The bench's BIST run is ``+test=bist +sram_fault``: its stream is unchanged, and its traffic uses rows below 0xF0 in every macro. After each BIST, from idle and in traffic, the bench expects BIST_RESULT 0x3F8 (done, failed, row 0xF8) for macros 10 to 13 and 18 to 21, 0x200 for the other 14, and STATUS bit 10 set; after the core reset, zero.

A first form of the test (commit 183fecb) was a thirteenth bench run, ``+test=bist_fault``, with faults in all 22 macros at rows 0x21, 0x5A and 0xC3. Run mutants-1 (``--only bench,coverage,mutants,gatesim``) passed with it, but the release run on commit 7134216 (release-3), which adds only documents to it, failed the design check, which allows at most 12 bench runs. The faults therefore moved into the existing BIST run (commit aa118ab), to rows above the traffic and to half of the tiles, so that the same run also holds the other macros to a pass.

Run mutants-2: ``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants,gatesim`` at both levels on the tree of commit aa118ab (the hand-offs of the step-wise build for gatesim)::

   mxu_tile     design 14 of 14, bench 15 of 15, coverage lines 100% (638 of 638) and branches 100% (253 of 253),
                gatesim 24 of 24, mutants 28 of 30 (all) and 17 of 20 (control)
   mxu_cluster  design 14 of 14, bench 16 of 16, coverage lines 100% (901 of 901) and branches 100% (394 of 394),
                gatesim 24 of 24, mutants 28 of 30 (all, 2 more proved equivalent) and 20 of 20 (control, 2 more proved equivalent)

The BIST run with faults caught all three survivors above (tile 10, cluster 5 and 100), so it was seen to fail on a bad design, and it passes on both netlists in gatesim, where a fault mode that missed its macros would have read 0x200 and failed. Mutants-1 gave the same counts with the first form.

The fault mode's instance match was first written with a SystemVerilog string function, which Icarus does not read, and ``scripts/xcheck.sh`` and ``scripts/fill_latency.sh`` (Icarus) stopped on it in CI. Commit 17cefb2 writes it in plain Verilog; run mutants-3, the same checks on that tree, gave the same figures as mutants-2, with the same three survivors caught by the BIST run, and both Icarus checks pass again.

Survivors that stay
-------------------

None of these is answered by a test. Each is listed with what it changes and why the bench at the cluster's ports does not see it; the reasons come from reading the RTL, not from a proof.

.. list-table::
   :header-rows: 1

   * - level, number
     - mutant
     - what it changes
   * - tile 12 (all)
     - ``mxu_clock_gate.v:8``: the clock of the gate of lane 9's column queue entry 2 inverted
     - The entry loads at the falling edge, half a cycle early, with the value it would have taken at the next rising edge. A queue entry is not read in the cycle it is written, so no cycle-based simulation shows it; in a netlist it would halve the entry's timing paths, which static timing would show.
   * - tile 20 (all)
     - ``mxu_tile_result.v:90``: ``fill_first`` not set when a fill completes in the same cycle as a job's result is captured
     - The job record then leaves ahead of the fill-complete record. The interface lets a tile's records leave in the order it finished them and says nothing of two finished in one cycle, and the bench checks a job record only against the fills sent ahead of its job.
   * - tile 97 (control)
     - ``mxu_tile_result.v:56``: ``job_pending`` held at 0
     - For the four cycles between a job's end in the lanes and the capture of its result, the tile reports empty, so STATUS can read it idle and BIST can start four cycles sooner. The result register's free flag is unchanged in effect, since no job ends within four cycles of the one before. A register read falls in those four cycles only by chance, and the bench reads STATUS through the synchronized register port.
   * - tile 100 (control)
     - ``mxu_tile_command.v:227``: fill done held at 1 in the update of ``length`` for buffer 1
     - The buffer's length is taken at the start of an index fill instead of its end. A buffer being filled holds no job, so only the trailing reads of a finished job, which affect no later command, can see it.
   * - tile 106 (control)
     - ``mxu_tile_command.v:186``: ``dispatched_q`` held at 0 in the drop of an op-3 command
     - The tile would drop the command after an op-3 command too. The cluster's ingress drops op-3 commands itself and never sends one to a tile, so the path cannot be reached from the cluster's ports.
   * - cluster 3 (all)
     - ``mxu_cluster_egress.v:72``: the egress's round-robin mask holds tile 2 as preferred
     - After tile 2 wins, tile 2 stays preferred over tile 3. It shows only when tile 2 has a further record ready at the next choice; a queue just popped sits out a cycle, and the interface leaves the order of different tiles' records free, so the bench checks no order between tiles.
   * - cluster 29 (all)
     - ``mxu_sram_256x64.v:58``: the chip enable of tile 1's activation SRAM 1 held at 1
     - The macro reads while idle, which no output uses, and takes a write still on its pins while the reset or ``scan_en`` is active. The interface does not guarantee SRAM contents after a core reset, and the bench runs no scan shift.

Not done: the round-robin order between tiles (cluster 3) and the idle window of STATUS (tile 97) could be answered only by a bench that sees inside the design or times register reads to the cycle; neither was written.
