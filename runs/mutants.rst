Mutants: the survivors and the BIST fault test
==============================================

The sign-off command draws 30 mutants over all modules and 20 more in control logic at each level, from the RTL's own text, and counts a mutant as caught when a bench run fails or hangs (``signoff help function``). The draw is the default one at both levels; neither the RTL nor the draw was changed for this record.

Before the BIST fault test
--------------------------

The release runs of this session on commits 925ec46 and 84c09f3 (release-1, release-2; hand-offs of run clean-1) caught 27 of 30 and 17 of 20 at the tile and 27 of 30 and 19 of 20 at the cluster, the figures of tile-signoff-12 and cluster-signoff-14. Three of the survivors lay in the BIST collars' fail recording: the bench had never given BIST a faulty macro, so the compare, the fail flag and the first failing row were never seen to fail.

- tile 10: ``mxu_sram_collar.v:75``, ``compare_pending`` held at 0 in ``u_activation0`` (BIST never sees a mismatch there);
- cluster 5: ``mxu_sram_collar.v:99``, ``!rst_n`` inverted in the logic of ``fail_addr`` in ``u_tile3.u_activation1`` (the row is cleared in every cycle out of reset);
- cluster 100: ``mxu_sram_collar.v:101``, ``!fail`` held at 1 in the logic of ``fail_addr`` in ``u_tile3.u_index1`` (the last failing row is kept instead of the first).

The BIST fault test
-------------------

``+test=bist_fault +sram_fault`` (commit 183fecb) turns on a fault mode of the project's SRAM models in ``tb/models``, in every macro alike: bit 0 of row 0xC3 reads as 1, and a write that takes bit 0 of row 0x21 from 0 to 1 inverts bit 0 of row 0x5A. Under March C- the first wrong value is read at row 0x5A (read 0 up, after row 0x21 was written 1), and later ones at row 0xC3 (read 0 up and down) and again at row 0x5A (read 1 down), the last at row 0xC3. The case (``model/gen_cases.py``, ``bist_fault``) runs one job on tile 0 on rows below the faulty ones, BIST twice from idle, then a core reset. The bench expects each of the 22 BIST_RESULT registers to read 0x35A (done, failed, row 0x5A) after each BIST and zero after the reset, and STATUS bit 10 to be set after BIST.

Run mutants-1: ``signoff run signoff/LEVEL.toml --only bench,coverage,mutants,gatesim`` at both levels on commit 183fecb (the hand-offs of the step-wise build for gatesim)::

   mxu_tile     bench 16 of 16, coverage lines 100% (638 of 638) and branches 100% (253 of 253), gatesim 26 of 26,
                mutants 28 of 30 (all) and 17 of 20 (control)
   mxu_cluster  bench 17 of 17, coverage lines 100% (901 of 901) and branches 100% (394 of 394), gatesim 26 of 26,
                mutants 28 of 30 (all, 2 more proved equivalent) and 20 of 20 (control, 2 more proved equivalent)

The new run failed on all three survivors above, so it was seen to fail on a bad design. The mutant table names it also for ten further mutants, five at each level, in the BIST engine, the collars and the controller, which the release runs had caught with ``+test=bist``. It passes on both netlists in gatesim. The bench with the new run was also run on its own (``--only bench``) before the mutants.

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
