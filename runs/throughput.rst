Group throughput under sender streams
=====================================

Run throughput-1 measured the cycles a group of the cluster RTL on streams that write, fill and use every block as a sender does, with all four tiles at 12 lanes. It ran on commit 6b0c07a, two cores beside the layout runs::

   taskset -c 0,1 python3 model/gen_cases.py     3.6 s
   taskset -c 0,1 scripts/throughput.sh          build 83 s, each case under 2 s

``scripts/throughput.sh`` builds the cluster testbench once with Verilator 5.046 (``--binary --timing``, no delays, the kit's clock gate as a latch model) and runs it once for each case with ``+test=NAME``. The testbench checked every record of every stream and printed BENCH PASS each time. For these cases it offers a flit whenever the stream has one and holds ``res_out_ready`` high, and the run confirmed that ``noc_in_valid`` was high in every cycle of every window. The same simulation, run by hand on ``+test=virus_workload`` and ``+test=dense``, reads ``group_cycles`` 32.9 and 34.3, 33.4 and 79.4, the figures of sign-off in runs/signoff.csv.

Streams
-------

Each tile uses its blocks in the order F1 J1 J2 F2 J3(last) J4 J5 F3 ..., so the fills of block b + 1 follow the second job of block b. A fill here is one weight write of the whole block, one activation write of every group that the block's jobs use, the activation fill and then the index fill. The tiles take turns job by job, and a tile's fills follow its own job. Each tile rotates its blocks over as many staging regions as its 256 words hold. The virus blocks have seven or eight indices in every column, in both polarities. The four-group virus stream gives each job its own activation write and fill right ahead of it, and the block's weight write and index fill follow its second and last job.

Every stream has 30 blocks. The figure runs from the last job of block 5 to the last job of block 23, so it spans 18 whole blocks and leaves out the start and the drain.

Ingress count
-------------

The ingress handles one flit at a time. A head flit or a weight payload flit takes one cycle when its banks grant it. An activation payload flit writes its two groups one after the other into the single activation target (``grant0`` and ``grant1`` on ``write_grant[4]`` in ``mxu_cluster_ingress``), so it takes two cycles, and the next flit waits in the skid register with ``noc_in_ready`` low during the second. For a one-group block at full density (30 words) and a reuse of three, each tile and block therefore costs the ingress 26 cycles:

.. list-table::
   :header-rows: 1

   * - flits
     - cycles
   * - weight head and 15 payload flits
     - 16
   * - five command heads (activation fill, index fill, three jobs)
     - 5
   * - activation head and two payload flits of two cycles each
     - 5
   * - total
     - 26

Four tiles need 104 cycles for three groups, or 34.7 cycles a group before any bank wait. In the one-group window of 2,307 cycles the ingress took 1,771 flits and waited 388 cycles for a bank. A separate count over the same window, in a build kept out of the script, found 296 cycles of activation writes, so 148 cycles went to the second halves of activation flits, and the three add up to the window. It waited on no dispatch queue. The bank waits come from the four tiles' index fills, which read the same banks that the weight payload writes, and they add 7 cycles a group.

Results
-------

The script's lines::

   throughput_one_group: group_cycles 41.67 (FIGURE 41.7, tiles 41.67 41.67 41.67 41.67), in 2307 cycles a flit taken in 77% and offered in 100%, the ingress waiting for a bank in 17% and for a dispatch queue in 0%, 0 s
   throughput_one_group_reuse_4: group_cycles 34.01 (FIGURE 34.0, tiles 34.01 34.01 33.81 33.54), in 2468 cycles a flit taken in 74% and offered in 100%, the ingress waiting for a bank in 17% and for a dispatch queue in 1%, 1 s
   throughput_one_tile: group_cycles 32.67 (FIGURE 32.7, tiles 32.67), in 1764 cycles a flit taken in 24% and offered in 100%, the ingress waiting for a bank in 0% and for a dispatch queue in 73%, 0 s
   throughput_two_groups: group_cycles 35.17 (FIGURE 35.2, tiles 35.17 35.17 35.17 35.17), in 3906 cycles a flit taken in 76% and offered in 100%, the ingress waiting for a bank in 19% and for a dispatch queue in 0%, 0 s
   throughput_virus_four_groups: group_cycles 48.13 (FIGURE 48.1, tiles 48.13 48.11 48.09 48.11), in 7098 cycles a flit taken in 71% and offered in 100%, the ingress waiting for a bank in 24% and for a dispatch queue in 0%, 1 s
   throughput_virus_one_group: group_cycles 39.20 (FIGURE 39.2, tiles 39.20 39.20 39.20 39.20), in 2175 cycles a flit taken in 80% and offered in 100%, the ingress waiting for a bank in 13% and for a dispatch queue in 0%, 0 s
   THROUGHPUT PASS

The ingress cycles are counted from the cases' streams, and the bound is the four tiles' ingress cycles divided by the groups that a block serves. The measured figure is the worst tile's, from its cycle and group counts, which the bench's ``FIGURE`` line rounds to 0.1. The shares are of the cycles from the first to the last record of the window over all tiles. The fill-bandwidth table of the specification gives 40 cycles a group at a reuse of three and of two.

.. list-table::
   :header-rows: 1

   * - case
     - block, reuse
     - ingress cycles a tile and block
     - ingress bound, cycles a group
     - measured, cycles a group
     - flit taken
     - ingress waiting for a bank
   * - ``throughput_one_group``
     - one group at full density, 3
     - 26
     - 34.7
     - 41.67
     - 77%
     - 17%
   * - ``throughput_one_group_reuse_4``
     - one group at full density, 4
     - 27
     - 27.0
     - 34.01
     - 74%
     - 17%
   * - ``throughput_two_groups``
     - two groups at full density, 3
     - 43
     - 28.7
     - 35.17
     - 76%
     - 19%
   * - ``throughput_virus_one_group``
     - one virus group, 3
     - 25.4
     - 33.9
     - 39.20
     - 80%
     - 13%
   * - ``throughput_virus_four_groups``
     - four virus groups, 2, an activation fill for each job
     - 72.4
     - 36.2
     - 48.13
     - 71%
     - 24%
   * - ``throughput_one_tile``
     - one group at full density, 3, tile 0 alone
     - 26
     - 8.7
     - 32.67
     - 24%
     - 0%

One-group blocks at full density miss the 40-cycle target at a reuse of three by 1.67 cycles, and the ingress, not the tiles, sets the rate. Tile 0 alone on the same stream runs at 32.67, two cycles a block above the lanes' 32 a group, with the ingress waiting on its dispatch queue in 73% of the window. A reuse of four holds one-group blocks at 34.01, near the lone tile's rate, and there the ingress waited on a dispatch queue in 1% of the window. Two-group blocks hold the target at a reuse of three. Four-group virus blocks at a reuse of two, with an activation fill for each job, read 48.13 against the table's 40. No RTL was changed.

Not measured
------------

- Lane counts other than 12. The testbench and the model are built for 12 lanes.
- Gate-level netlists and any delays. The run is on RTL only.
- Other random data. Each case has one seed, and the virus figure depends on the data.
- Other sender orders, gaps in ``noc_in_valid`` and stalls on ``res_out_ready``.

The first form of the streams gave each tile two staging regions. With them the sender on the one-tile stream ran a block ahead and waited for a fill record before it could write the next block, so ``noc_in_valid`` was high in only 48% of the window, although the figure was the same. A window that started at the first job of a block read 41.89 on the one-group stream, because a block's jobs are not evenly spaced, so the figure now starts at a block's last job. The script was seen to fail (exit 1) on a case with no stream file and on a case with no ``group_cycles`` figure.

Run throughput-2: an activation write and fill for each job
-----------------------------------------------------------

Run throughput-2 measured the same way on commit 26a8173, which adds nine cases to ``model/gen_cases.py`` in which each job has an activation write and an activation fill of its own, right ahead of the job, while each block's weight write and index fill follow the second job of the block before it (F1 J1 J2 F2 J3 J4(last) J5 J6 F3 ... at a reuse of four). The tiles take turns job by job as before. The eight-group case has 16 blocks, which keeps it within the testbench's arrays, so its window spans four blocks. The run repeated all fifteen cases, two cores beside a sign-off run::

   python3 model/gen_cases.py                    7.5 s
   taskset -c 12,13 scripts/throughput.sh        build 46 s, each case under 2 s

The testbench printed BENCH PASS on every case, and ``noc_in_valid`` was high in every cycle of every window. The six cases of throughput-1 gave the same lines as there. The new lines::

   throughput_job_activations_eight_groups: group_cycles 34.54 (FIGURE 34.5, tiles 34.54 34.54 34.54 34.54), in 3670 cycles a flit taken in 69% and offered in 100%, the ingress waiting for a bank in 23% and for a dispatch queue in 0%, 0 s
   throughput_job_activations_four_groups: group_cycles 35.58 (FIGURE 35.6, tiles 35.58 35.58 35.58 35.58), in 7865 cycles a flit taken in 72% and offered in 100%, the ingress waiting for a bank in 21% and for a dispatch queue in 0%, 0 s
   throughput_job_activations_one_group_reuse_4: group_cycles 41.75 (FIGURE 41.8, tiles 41.75 41.75 41.75 41.75), in 3054 cycles a flit taken in 79% and offered in 100%, the ingress waiting for a bank in 10% and for a dispatch queue in 0%, 1 s
   throughput_job_activations_one_group_reuse_5: group_cycles 37.70 (FIGURE 37.7, tiles 37.70 37.70 37.70 37.70), in 3445 cycles a flit taken in 78% and offered in 100%, the ingress waiting for a bank in 9% and for a dispatch queue in 0%, 0 s
   throughput_job_activations_one_group_reuse_6: group_cycles 34.50 (FIGURE 34.5, tiles 34.50 34.50 34.50 34.50), in 3774 cycles a flit taken in 79% and offered in 100%, the ingress waiting for a bank in 6% and for a dispatch queue in 0%, 0 s
   throughput_job_activations_three_groups: group_cycles 37.00 (FIGURE 37.0, tiles 37.00 37.00 37.00 37.00), in 6130 cycles a flit taken in 74% and offered in 100%, the ingress waiting for a bank in 18% and for a dispatch queue in 0%, 1 s
   throughput_job_activations_two_groups: group_cycles 38.50 (FIGURE 38.5, tiles 38.50 38.50 38.50 38.50), in 4252 cycles a flit taken in 76% and offered in 100%, the ingress waiting for a bank in 18% and for a dispatch queue in 0%, 0 s
   throughput_job_activations_virus_one_group_reuse_4: group_cycles 40.50 (FIGURE 40.5, tiles 40.49 40.44 40.44 40.50), in 2960 cycles a flit taken in 80% and offered in 100%, the ingress waiting for a bank in 9% and for a dispatch queue in 0%, 0 s
   throughput_job_activations_virus_one_group_reuse_5: group_cycles 36.77 (FIGURE 36.8, tiles 36.62 36.61 36.77 36.56), in 3341 cycles a flit taken in 79% and offered in 100%, the ingress waiting for a bank in 8% and for a dispatch queue in 0%, 1 s
   THROUGHPUT PASS

The ingress cycles below were counted from the cases' streams (heads one cycle, weight payload flits one, activation payload flits two), by a count that is not committed, and equal the specification's formula (2 + 15g + k + kg) + W + F + O at full density, with W = F = k writes and fills and O = k odd writes for odd g. For a one-group block at reuse 4 they are 16 for the weight head and payload, 5 for the heads of the index fill and the four jobs, and 4 x 4 for each job's activation head, payload flit of two cycles and fill head, 37 in all against 27 with the block's activations in one write and one fill.

.. list-table::
   :header-rows: 1

   * - case
     - block, reuse
     - ingress cycles a tile and block
     - ingress bound, cycles a group
     - measured, cycles a group
     - above the bound
     - ingress waiting for a bank
   * - ``throughput_job_activations_one_group_reuse_4``
     - one group at full density, 4
     - 37
     - 37.0
     - 41.75
     - 4.75
     - 10%
   * - ``throughput_job_activations_one_group_reuse_5``
     - one group at full density, 5
     - 42
     - 33.6
     - 37.70
     - 4.10
     - 9%
   * - ``throughput_job_activations_one_group_reuse_6``
     - one group at full density, 6
     - 47
     - 31.3
     - 34.50
     - 3.17
     - 6%
   * - ``throughput_job_activations_virus_one_group_reuse_4``
     - one virus group, 4
     - 36.4
     - 36.4
     - 40.50
     - 4.11
     - 9%
   * - ``throughput_job_activations_virus_one_group_reuse_5``
     - one virus group, 5
     - 41.4
     - 33.1
     - 36.77
     - 3.66
     - 8%
   * - ``throughput_job_activations_two_groups``
     - two groups at full density, 3
     - 47
     - 31.3
     - 38.50
     - 7.17
     - 18%
   * - ``throughput_job_activations_three_groups``
     - three groups at full density, 3
     - 68
     - 30.2
     - 37.00
     - 6.78
     - 18%
   * - ``throughput_job_activations_four_groups``
     - four groups at full density, 3
     - 83
     - 27.7
     - 35.58
     - 7.91
     - 21%
   * - ``throughput_job_activations_eight_groups``
     - eight groups at full density, 3
     - 155
     - 25.8
     - 34.54
     - 8.71
     - 23%

With an activation write and fill for each job, one-group blocks miss the target at a reuse of four, by 1.75 cycles at full density and 0.50 for the virus, and hold it from a reuse of five (37.70, virus 36.77). Blocks of two to eight groups hold it at a reuse of three, the two-group block with the least margin (38.50). The same one-group blocks at reuse 4 ran at 34.01 with their activations in one write and one fill (throughput-1), so the specification's reuse condition now names both forms: one-group blocks from five jobs when each job has its own activation write and fill, and from four only when a block's activations come in one of each. No RTL was changed.

Not measured in throughput-2: senders between the two forms (for example one activation write a block and a fill a job), reuses above six, other random data (one seed a case; the virus figures depend on the data), lane counts other than 12, gaps in ``noc_in_valid`` and stalls on ``res_out_ready``.
