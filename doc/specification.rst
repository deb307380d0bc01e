Lagos-MXU specification
=======================

Lagos-MXU is one matrix cluster of the inference accelerator, and the chip carries 64 of them. It multiplies INT8 activation vectors by INT8 weight matrices whose bit-planes are stored in the bi-directional sparse form. Four copies of the hardened tile ``mxu_tile`` do the arithmetic. They sit in two rows around a horizontal spine that holds the top level ``mxu_cluster``, with its weight and activation staging memories, the NoC ingress, the result egress, the register port and the memory BIST control. The cluster is built in ASAP7 for a core clock of 1.125 GHz.

Everything that can be seen at the ports of either level is given in the *Lagos-MXU interface*. This document describes how the design meets that contract and the targets, and derives its sizes, rates and budgets.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (estimate)
     - macros
   * - partition
     - ``mxu_tile``
     - ``u_tile0`` to ``u_tile3``
     - 26,000
     - 2 x ``fakeram_256x128`` (index buffers), 2 x ``fakeram_256x64`` (activations)
   * - top
     - ``mxu_cluster``
     - one
     - 16,000 of its own
     - 4 x ``fakeram_256x128`` (weight banks), 2 x ``fakeram_256x64`` (activation staging)

The sign-off levels carry the module names. The lane count is the parameter ``LANES`` of ``mxu_tile`` (L below), and it is 12 in this release. The range is 12 to 15, and the upper end is fixed by the index reads, since at 16 lanes a full-density group needs 40 reads and the reader's lost cycle at each job change then takes every job past 40 cycles a group (see Throughput). Trial placement of the tile gave 37,779 standard cells at 12 lanes and 45,234 at 16 lanes. Both are above the estimate of 26,000 and below the ceiling of 52,000, and 12 lanes is the nearer to the estimate. The register file carries its own ``LANES`` parameter for the ID register, which must be set to the tiles' value.

Every SRAM is reached through its wrapper and BIST collar (``mxu_sram_256x128``, ``mxu_sram_256x64``, both built on ``mxu_sram_collar``), every clock gate is an ``mxu_clock_gate`` (ICGx1 with its test pin on ``scan_en``), every synchronizer is an ``mxu_sync``, and every reset enters a domain through ``mxu_reset_sync``. All other flip-flops take the synchronized reset synchronously, because no ASAP7 scan flip-flop has an asynchronous reset.

Function and arithmetic
-----------------------

A weight w is split into bit-planes b7 to b0 with w = -128 b7 + 64 b6 + ... + b0. One plane of one output channel over the 16 inputs of a group is a column of 16 bits. A column is stored as the 4-bit indices of its ones behind an 8-bit header that holds the index count and an inverted flag. A column with more than eight ones is stored inverted and lists its zeros instead, so no column holds more than eight indices and a column costs 8 + 4c bits for c indices, at most 40.

For the 16 activations of a group, with group sum S, a column listing the inputs I has the value v = sum of a_i over I, or S - v when it is inverted. A column of plane p adds v x 2^p to its lane's sum, and a column of plane 7 subtracts v x 128. Summed over the eight planes this gives the lane's dot product of the activations with the weights of its channel.

The ranges follow from INT8 operands:

.. list-table::
   :header-rows: 1

   * - quantity
     - range
     - width
   * - group sum S
     - -2,048 to 2,032
     - 12 bits
   * - column value (v, or S - v when inverted)
     - -2,048 to 2,032
     - 12 bits
   * - one group's contribution to a lane
     - -260,096 to 262,144
     - 20 bits
   * - a job of up to 32 groups
     - -8,323,072 to 8,388,608
     - 24 bits, modulo 2^24

The accumulators are 24 bits and wrap modulo 2^24. A job of 32 groups in which every activation and every weight is -128 sums to exactly 2^23, one more than the largest positive 24-bit value, and reads as -2^23. Every other job fits without wrap. The result is defined modulo 2^24, so the wrap is correct behaviour and not an overflow.

Data formats
------------

The column, weight block, activation group, result and staging address formats are defined in the *Lagos-MXU interface*, section Data formats, and are not repeated here. Within a group the columns run plane-major, plane 7 of lanes 0 to L-1 first and plane 0 last, and columns cross 128-bit word boundaries freely. A block is one dense nibble stream of up to 256 words, which fills one index buffer.

A group holds 8L columns, 96 at 12 lanes. The words it needs follow from the column cost:

.. list-table::
   :header-rows: 1

   * - case
     - bits a column
     - words a group
     - at L = 12
     - groups in a 256-word block (L = 12)
   * - every column empty
     - 8
     - L / 2
     - 6
     - 42, of which a job uses at most 32
   * - power virus (7 or 8 indices, both polarities)
     - 36 or 40, mean 38
     - about 2.4 L
     - about 28.5
     - 8
   * - full density (8 indices)
     - 40
     - 2.5 L
     - 30
     - 8

A job names 1 to 32 groups, and the 32-group case is reachable only with very sparse columns. Every job reads its whole block from row 0 to the length that the block's fill recorded, so a job that names fewer groups than its block holds still spends the block's read time.

A job's result is L sums of 24 bits, 288 bits at 12 lanes. It is sent as three 128-bit flits, and the bits above 24L are zero.

Tile
----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - command queue
     - ``mxu_tile_command``
     - registers the job port, queues four commands, dispatches them in order against the buffer states, and keeps the table of jobs
   * - fill controller
     - ``mxu_tile_fill``
     - runs one fill at a time, issues word requests on ``fill_req_*`` against four credits, and writes the returned words into the free index buffer or the activation SRAMs
   * - index reader
     - ``mxu_tile_index_reader``
     - reads the active index buffer one word a cycle into a four-word queue, at most one job ahead of the unpacker
   * - index unpacker
     - ``mxu_tile_unpacker``
     - splits up to four columns a cycle from the current word into the lane column queues
   * - scheduler
     - ``mxu_tile_scheduler``, ``mxu_tile_column_queue``
     - holds a four-entry column queue for each lane, issues its column steps, holds each lane at the group barrier and sequences jobs
   * - operand buffer
     - ``mxu_tile_operand_buffer``
     - loads the next activation group and its group sum, and holds the current group
   * - crossbar
     - ``mxu_tile_crossbar``
     - two 16-to-1 byte selects for each lane and the pre-add of the pair
   * - lanes
     - ``mxu_tile_lane``
     - invert against the group sum, negate plane 7, shift by the plane and accumulate in 24 bits
   * - result drain
     - ``mxu_tile_result``
     - copies the accumulators to a result register at the end of a job and sends job and fill records on ``res_*``
   * - BIST engine
     - ``mxu_bist_engine``
     - March C- on the four tile macros, started by ``bist_start``

Tile macros are numbered 0 and 1 (index buffers) and 2 and 3 (activation SRAMs for inputs 0 to 7 and 8 to 15). A group of activations is one 64-bit word at the same row of macros 2 and 3, so a group is read in one cycle. A fill write to the activation SRAMs takes their port ahead of a group load.

Pipeline
~~~~~~~~

Every step of the datapath is registered. The column split (T2) takes three register stages, and the lane's operand (T5) takes two. A stage stalls only where its queue is full or the group barrier holds it.

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - work before it
   * - T0
     - index buffer read address and read enable
     - next row and word-queue credit of the reader
   * -
     - SRAM input (inside the macro)
     - address to the macro pins
   * - T1
     - word queue, four entries, with registered head flags
     - SRAM read
   * - T2a
     - current word with the decoded length of a column at every nibble, and the two-column jump table
     - length decode and jump table from the queue head
   * - T2b
     - split register: the current word and the first nine nibbles of the next, the start of each of up to four columns, the first lane and the columns taken
     - four pointer steps, queue room and the job's column budget
   * - T2c
     - lane column queues, four entries a lane
     - column extraction and steering to the lanes
   * - T3
     - column step
     - choice of the head column's next index pair
   * - T4
     - pre-added pair (9 bits), step flags, and the group sum in both polarities
     - two 16-to-1 byte selects for each lane, and the pre-add
   * - T5a
     - lane value (13 bits)
     - negation of the pair for plane 7 or an inverted column, and the group sum on an inverted column's first step, in one carry-save sum
   * - T5b
     - 24-bit operand and its clear bit
     - shift by the plane, zero when the lane has no step
   * - T6
     - accumulator
     - one 24-bit adder with its clear

The accumulate loop holds a single adder and its clear, and nothing else. It cannot be pipelined, because a lane presents a new operand every cycle, so select, pre-add, inversion and shift are all done in the stages before it. The negations in T5a are ones' complements whose carry-in bits are gathered in one correction term, so that the whole value maps to one adder tree.

Index reader
~~~~~~~~~~~~

The reader issues a read whenever the words queued and in flight number fewer than four, so it keeps one read a cycle going while the unpacker takes one word a cycle. It starts a job's reads at row 0 and stops at the job's recorded length. It starts the next job's reads at most one job ahead of the unpacker, and it loses one read cycle at each change of job. Each queued word carries the number of the job it belongs to, and the unpacker discards words of a job it has already finished.

Index unpacker
~~~~~~~~~~~~~~

The unpacker holds the current word together with its column lengths. When a word is loaded, the count nibble at each of the 32 positions is decoded into the length of a column that starts there, and a jump table gives, for each position, the end of the next two columns when the second of them also starts in the word. Both are registered with the word (T2a). A count above 8 is decoded as 8.

The column start is a one-hot pointer over the 32 nibbles. The second column's start comes from the length decode at the first, the third from the jump table at the first, the fourth from the length decode at the third, and the start after the fourth from the jump table at the third. The chain of four column steps is therefore two levels of selects on registered values, with no adder. The first lane and the job's remaining column count are prepared for each number of columns taken and selected by it.

In a cycle the unpacker takes, in order, up to four columns that start in the current word, and stops at the first column whose lane queue has no room or that starts in the next word. A column that starts in the last nibbles of the word may end in the next word, so the split register holds the next word's first nine nibbles as well. The pointer passes into the next word when a column ends past the current one, and that word is loaded from the queue in the same cycle. In the next cycle (T2c) up to four 40-bit fields are extracted from the split register and written into the lane queues. Consecutive columns belong to consecutive lanes, so the columns of one cycle always go to different lanes.

Each lane has a column queue of four entries. The unpacker keeps a reservation count for each lane, raised when it takes a column for the lane and lowered one cycle after the lane finishes a column, and it takes a column only while the count is below four. A job's split ends after its 8L x G columns, and nibbles past the block's length are read as zero, which decodes as empty columns.

Four columns of at most 40 bits are 160 bits, more than the 128 bits a read brings, so the split keeps pace with the reads except when a lane queue is full. A word in which more than four columns start takes two cycles, so a group of short columns is bound by the split at 8L / 4 = 2L cycles.

Scheduler and the group barrier
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A column with c indices takes max(1, ceil(c/2)) lane cycles. The first step carries the header with the first two indices, and each further step two more indices. A lane therefore runs ahead through its own queue and spends at most 8 x 4 = 32 cycles on a group.

After its eighth column of a group, a lane waits until every lane has finished the group. The barrier opens when the last lane has issued its last step of the group and the next group is loaded in the operand buffer. At a job's last group it also waits until the result register is free. At the barrier the operand buffer copies the next group into the current one, and every lane issues the first step of the next group in the same cycle, so the barrier costs no cycle beyond the slowest lane. The current group is replaced at the edge at which the old group's last step enters the crossbar register, so each step sees its own group.

Each lane clears its own accumulator on its first step of a job. The barrier that starts a job marks every lane queue, and each queue passes the mark with its next step down to T5b, where it becomes the clear of that step's accumulate. The mark stays with a lane until its first step, so a lane whose queue is empty at the barrier clears its accumulator when its first column arrives. The result register takes all accumulators four edges after the barrier that ends a job, which is the earliest edge at which a first step of the next job clears one, so back-to-back jobs need no gap.

Operand buffer, crossbar and lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The operand buffer holds two groups of 128 bits, next and current, each with its 12-bit group sum. A group load reads both activation SRAMs and forms the sum in two cycles (four quarter sums, then their total), so the next group is ready four cycles after its read. A group lasts at least eight cycles, so the load keeps ahead. The crossbar gives each lane the two activations named by its step from the current group and adds them (T4). Each of the 128 current-group bits drives 2L selects spread over all lanes, which is the densest wiring in the tile and is placed with that in mind (see Floorplan).

In T5a the lane takes the pair sum (the second activation is zero for the last index of an odd count). For plane 7 or an inverted column it negates the pair, and on an inverted column's first step it adds S, or subtracts S for plane 7, so the column contributes S - v with the sign of its plane. In T5b the 13-bit value is shifted left by the plane into a 24-bit operand, which is zero when the lane had no step. T6 adds the operand to the 24-bit accumulator, whose clock is gated off in cycles without an operand.

Commands and buffer states
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile dispatches commands in order from a four-entry queue. Each dispatch is decided a cycle ahead from registered conditions, and the cycle after a dispatch is skipped, so at most one command is dispatched every two cycles. The tile holds at most one running fill and three jobs: one finishing in the lanes, one reading its index words and one waiting.

Each index buffer is either free or full, and fills and jobs take the two buffers alternately from buffer 0. A command is dispatched when:

.. list-table::
   :header-rows: 1

   * - command
     - dispatched when
     - completes when
   * - index fill
     - no fill runs and its buffer is free
     - its last word is written and its record can be queued, and the buffer is then full
   * - activation fill
     - no fill runs and its destination rows overlap no row of the three jobs
     - its last group is written and its record can be queued
   * - job
     - no fill runs, its buffer is full, fewer than two jobs have reads left, and fewer than three jobs are held
     - its result record is queued
   * - op 3
     - at once, and dropped
     - without a record

A job with ``last`` set frees its buffer when it issues its last index read. A job counts as reading until then, and the next job's reads start while its last groups are in the lanes. A job that names fewer groups than its block holds can finish in the lanes, and queue its record, while its reads go on. A fill that follows a job in the queue waits until that job is dispatched. The rules as seen at the ports, and the fill-complete records, are given in the *Lagos-MXU interface*, section Tile commands.

Fill controller and records
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fill controller issues one request a cycle while a credit is free and words are left, taking the lowest free credit, and keeps the destination row of each outstanding request. Responses are registered at the port and written at their tag's row, so they may return in any order. A credit is taken when its request is registered and is free again when its response has been registered, so it is used again at the next edge.

The result drain holds one job result and one fill record. It sends a record's flits two cycles apart, because ``res_ready`` is seen through its input register, and shows a flit again when it was not taken. A job's last barrier waits while the previous job's record is still in the drain, and a fill completes only when its record can be queued.

Throughput
----------

With the block resident in its index buffer, a group of L lanes needs:

.. list-table::
   :header-rows: 1

   * - resource
     - cycles a group
     - at L = 12
     - bound
   * - index reads
     - at most 2.5 L
     - at most 30, about 28.5 for the virus
     - 8L columns of at most 40 bits, at 128 bits a read
   * - column split
     - at least 2 L
     - at least 24
     - 8L columns at four a cycle, one word a cycle at most
   * - slowest lane
     - at most 32
     - at most 32, and 32 for the virus and at full density
     - eight columns at most four cycles each

In steady state a group takes the largest of the three. At 12 lanes the lanes bound it, at 32 cycles for the virus and for full density, with the reads at 30 or fewer. That leaves 8 cycles, or 20%, under the 40-cycle target. The reader's lost cycle at a job change is hidden behind the lanes, because one group needs at most 30 reads in its 32 cycles.

The reads reach the lanes' 32 cycles at L = 12.8, and above that they set the pace and the lost cycle at each job change is no longer hidden. A job of g groups at full density then takes ceil(2.5 Lg) reads and one cycle more. At L = 16 a group needs exactly 40 reads, so every full-density job takes more than 40 cycles a group (41 for a one-group job). At L = 15 a one-group job takes 38 reads and the lost cycle, 39 cycles in all. L therefore lies between 12 and 15. A tile completes L channels x 16 inputs = 16L multiply-accumulates a group, 192 at 12 lanes. At the 40-cycle target that is 0.4L = 4.8 a cycle for a tile and 1.6L = 19.2 for the cluster, or 21.6 x 10^9 a second at 1.125 GHz. At the lanes' bound of 32 cycles it is 6 and 24 a cycle, or 27 x 10^9 a second.

The testbench measures the rate at the ports in ``+test=virus_workload`` and prints ``FIGURE group_cycles N``, the steady-state cycles per group of back-to-back jobs. It becomes the figure ``bench_group_cycles`` that both levels' limits hold at 40.

Fill bandwidth
~~~~~~~~~~~~~~

A block of g groups at full density holds 30g index words, which the NoC ingress writes into staging before a tile's fill reads them out again. At the 40-cycle target and a reuse of k jobs a tile reads 30/k words a group, 3/(4k) word a cycle or 25% of its fill port at k = 3, and the tiles' reads with the ingress's writes make 6/k accesses a cycle over the four banks, 50% at k = 3. The ingress is the tighter resource, because it handles the flits one at a time (see NoC ingress). A head flit and a weight payload flit take one cycle each, and an activation payload flit takes two, since its two groups are written one after the other; a write of an odd number of groups still ends with a whole flit. A block of g groups for one tile, used by k jobs, with its weights in one write, and its kg activation groups in W activation writes, O of which carry an odd number of groups, and F activation fills, therefore costs the ingress

   (2 + 15g + k + kg) + W + F + O cycles

for the weight head and payload, the heads of the index fill and the k jobs, the activation payload, and then one cycle for each activation write's head, for each activation fill's head and for the unused half of each odd write's last flit. Every further activation write or fill costs a cycle, and a write of an odd number of groups one more. Two sender forms stand at the ends:

- the block's kg activation groups in one write and one fill: (2 + 15g + k + kg) + 2 + (kg mod 2) cycles, 27 for a one-group block at k = 4;
- a write and a fill of its own for each job: (2 + 15g + k + kg) + 2k + k (g mod 2) cycles, 17 + 5k for a one-group block, 37 at k = 4 and 42 at k = 5.

A sender whose every activation write and every activation fill carries whole jobs' groups, one or more jobs each, sends at most k writes and k fills and no more odd writes than the second form, so its count lies between the two. The four tiles need four times the count for their kg groups each, and bank waits come on top, since the ingress's weight writes meet the tiles' index fills at the banks. Run throughput-2 (``scripts/throughput.sh`` on the ``throughput_`` cases, RTL at 12 lanes, the NoC offering a flit in every cycle and ``res_out_ready`` high, runs/throughput.rst) measured, with each block's weight write and index fill after the second job of the block before it (the sender order below), and the activation writes and fills as the second column says:

.. list-table::
   :header-rows: 1

   * - block
     - activation writes and fills
     - reuse k
     - ingress cycles a tile and block
     - ingress bound, cycles a group
     - measured, cycles a group
   * - one group, full density
     - one of each a block
     - 3
     - 26
     - 34.7
     - 41.7
   * - one group, full density
     - one of each a block
     - 4
     - 27
     - 27.0
     - 34.0
   * - two groups, full density
     - one of each a block
     - 3
     - 43
     - 28.7
     - 35.2
   * - one group, virus
     - one of each a block
     - 3
     - 25.4
     - 33.9
     - 39.2
   * - one group, full density
     - one of each a job
     - 4
     - 37
     - 37.0
     - 41.8
   * - one group, full density
     - one of each a job
     - 5
     - 42
     - 33.6
     - 37.7
   * - one group, full density
     - one of each a job
     - 6
     - 47
     - 31.3
     - 34.5
   * - one group, virus
     - one of each a job
     - 4
     - 36.4
     - 36.4
     - 40.5
   * - one group, virus
     - one of each a job
     - 5
     - 41.4
     - 33.1
     - 36.8
   * - two groups, full density
     - one of each a job
     - 3
     - 47
     - 31.3
     - 38.5
   * - three groups, full density
     - one of each a job
     - 3
     - 68
     - 30.2
     - 37.0
   * - four groups, full density
     - one of each a job
     - 3
     - 83
     - 27.7
     - 35.6
   * - eight groups, full density (the largest block)
     - one of each a job
     - 3
     - 155
     - 25.8
     - 34.5
   * - four groups, virus
     - one of each a job
     - 2
     - 72.4
     - 36.2
     - 48.1

At a reuse of three or more the bank waits added 3.2 to 8.7 cycles a group to the ingress bound, and one tile alone on the one-group stream with one write and one fill a block at reuse 3 read 32.7. The throughput target therefore holds on these streams when each job's activation groups go in one activation write and one activation fill, of their own or shared with other jobs, and each weight block is used by at least five jobs if it holds one group and by at least three if it holds more. A one-group block holds it from four jobs when the activation groups of all its jobs come in one write and one fill. Streams between the two forms were not measured: by the count they cost the ingress no more than a write and a fill a job, and their bank waits come from the same weight writes and index fills. Larger reuses were not measured either; the count a group falls as the reuse grows. The sign-off bench's own streams write each block's weights in as many pieces as it has jobs and the activations of all four tiles in shared pieces between the jobs, and send one activation fill a block; counted the same way, with a head for each weight piece, they lie between the two forms. They read 32.9 cycles a group for three-group virus blocks at reuse 3 (``+test=virus_workload``), and 33.4 for three-group and 34.3 for one-group blocks at full density at reuses 3 and 6 (``+test=dense``, run cluster-signoff-14), both within the reuses of the condition. A reuse of two does not hold the target. One-group blocks miss it at a reuse of three by 1.7 cycles with one write and one fill a block, and at a reuse of four with a write and a fill a job by 1.8 (0.5 for the virus). With a new block for every job the count gives 72 cycles a group for three-group blocks at full density, and ``+test=dense`` records the rate as ``FIGURE fresh_group_cycles`` (79.4 in run cluster-signoff-14).

A tile's four credits allow at most four requests in every six cycles, because a credit returns with its response at edge 5 (see Fill latency) and is used again at edge 6. That is 67% of the port, more than the steady state needs, but a block is loaded as a burst. The W index words of a block take at least 1.5W cycles to load, while a job reads them in at least W + 1 cycles. A block therefore takes longer to load than one job takes to read it, and less long than two jobs.

The tile runs commands in order, and a job waits for every fill before it, so the place of a fill in the command stream decides how much time it has. A fill that follows job n is dispatched at the earliest just after job n, which is when job n - 2 has issued its last read. It can start only when the buffer it fills has been freed by the last job of the block two back. Job n + 1 waits behind the fill and must be dispatched before job n issues its last read, or the reads stop. For a reuse of two or more, the index fill of block b + 1, with the block's activation fill where it has one for all its jobs, is therefore best sent after the second job of block b or a later job of block b, where it loads while two jobs run. Right behind the first job of block b it has the time of one job only, which is less than it needs. With a reuse of three the sender order

   F1 J1 J2 F2 J3(last) J4 J5 F3 J6(last) J7 J8 F4 ...

sends each block's fills one job ahead of the block's last job, and placing them right behind the last job (F1 J1 J2 J3(last) F2 J4 ...) gives the same two jobs. For one-group blocks at full density the index fill of 30 words takes 45 cycles and two jobs take at least 64, which leaves 19 cycles for the activation fill and for the fills' dispatch and latency. Bank contention lengthens the load and uses up that margin first.

Results leave on the 128-bit egress as a head flit and three payload flits. A one-group job lasts at least 2L = 24 cycles, so four tiles send at most 16 flits in 24 cycles, two thirds of the egress, plus one flit for each fill-complete record.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - NoC ingress
     - ``mxu_cluster_ingress``
     - 256-bit ``noc_in_*`` with a skid buffer, head-flit decode, weight and activation staging writes, and tile commands into the dispatch queues
   * - staging
     - ``mxu_cluster_staging``
     - four weight banks (``fakeram_256x128``) holding 1,024 words, and two activation-staging SRAMs (``fakeram_256x64``) read and written as one 128-bit word, holding 256 groups
   * - bank crossbar
     - ``mxu_cluster_crossbar``, ``mxu_cluster_fill_queue``, ``mxu_cluster_arbiter``
     - a four-deep request queue for each tile, and a round-robin arbiter for each of the five targets
   * - return path
     - ``mxu_cluster_return``
     - a read register beside each target and a response register for each tile's ``fill_rsp_*``
   * - dispatch
     - ``mxu_cluster_dispatch``
     - a two-entry command queue for each tile, feeding ``job_*``
   * - egress
     - ``mxu_cluster_egress``, ``mxu_cluster_result_queue``
     - a four-flit queue for each tile's ``res_*``, and round-robin by record onto ``res_out_*``, filling in the tile field
   * - register port
     - ``mxu_cluster_regport``, ``mxu_cluster_regfile``
     - four-phase ``reg_req`` and ``reg_ack`` in the ``reg_clk`` domain, with the register file in the ``clk`` domain
   * - BIST controller
     - ``mxu_cluster_bist``
     - drains the cluster, starts BIST of all 22 macros, and stores pass, fail and the first failing row of each

Wide registers that load on an enable are built as ``mxu_cluster_gated_register``, a register behind its own ``mxu_clock_gate``. The egress output register is the exception: it loads on ``res_out_ready``, which arrives late from the port, so it takes an enable, since a clock gate sees its clock well before the registers do and would cut the port's budget short.

NoC ingress
~~~~~~~~~~~

The ingress holds two flits, the one being processed and one in a skid register behind it. ``noc_in_ready`` is registered. It is low while the skid register is full, while BIST holds the ingress, and while the core is in reset, so a flit taken while the first register is still busy always finds the skid register free.

The flit being processed is decoded as a head flit or as payload of the open packet. A weight write flit carries two consecutive staging words, which always land in two different banks. Each word is written when its bank grants the ingress, so the two may be written in different cycles, and the flit is done when both are. While the flit waits for a bank, the next flit of the same packet in the skid register writes its own two words into the other two banks, and the words it has written are marked done when it moves up. Bank contention therefore delays a write packet by less than it would one flit at a time. An activation write flit carries two groups for the single activation target and takes at least two cycles.

A tile command is passed into its tile's dispatch queue, and the ingress waits while that queue is full. The ingress handles one flit at a time in NoC order, so a command is passed on only after every earlier staging write has been written, and a fill that follows a write in NoC order reads the new data. A command that waits for a full queue holds up every flit behind it, whatever its tile.

Staging
~~~~~~~

The weight banks are word-interleaved. Staging word A is row A / 4 of bank A mod 4, so consecutive words rotate over the banks. A tile's fill of consecutive words visits the four banks in turn, which spreads four tiles' fills over all banks. A staging word may be rewritten only after every fill that reads it has sent its fill-complete record, or after a core reset, which ends every fill, because a write that comes after a fill's command in NoC order may or may not be seen by that fill.

Bank crossbar and return path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile's requests enter a queue of four entries, as deep as the tile's credits, so it never overflows. The queue is a head register and three entries behind it, and a request that finds the queue empty is loaded straight into the head register. Only the head requests, as one request bit for each of the five targets held in flip-flops, so a tile is granted at most one word a cycle and its responses come back one a cycle and in the order of its requests.

Each of the five targets (four weight banks and the activation pair) has a round-robin arbiter over the four tiles and the ingress, which gives the last winner the lowest priority. The priority depends on a registered mask alone, so a request reaches its grant through three gates. A target's chip enable is the OR of its requests, because some requester always wins, and the grant selects the address. The read's tile and tag are registered with the address.

The return path registers each target's read data, tile and tag beside the target, and then each tile's response in a register near the tile's ports. Because a tile has at most one grant a cycle, at most one target returns a word to a tile in a cycle.

The queues and arbiters sit together at the spine's center, so the arbitration loop stays local and every crossing of the spine is a plain registered transfer. The longest top path is the address from the center to the farthest bank, about 180 um.

Dispatch and egress
~~~~~~~~~~~~~~~~~~~

Each tile's dispatch queue holds the command on its ``job_*`` port and one behind it, and passes them on in order.

Each tile's records enter a queue of four flits, one whole job record. The queue's ``res_ready`` is registered and does not depend on the flit taken from it in the same cycle. A record is offered to the egress only when all of it is held, so a record leaves without gaps once its head flit has gone. The egress chooses by round-robin among the offered records, from ready flags registered for one cycle, and a queue that has just given a flit sits out one cycle. The chosen record passes through an output register, and the tile's number is written into its head flit. Records of one tile keep their order, and the order between tiles is free.

Register port
~~~~~~~~~~~~~

The register port's request enters ``clk`` through an ``mxu_sync``. When the synchronized request is first seen, address, direction and write data, which the master holds stable, are taken into a register, and the access is made in the next cycle. The read data is then registered in ``clk``, as zero for a write, and the core's acknowledge is raised. It returns to ``reg_clk`` through another ``mxu_sync``, and the read data is taken into a ``reg_clk`` register when the synchronized acknowledge rises. The core's acknowledge falls when the synchronized request falls.

The register reset, synchronized into ``clk``, stops the core from taking a request and clears its acknowledge. The core reset, synchronized into ``reg_clk``, holds ``reg_ack`` low and the read data at zero. Error and drop events of the ingress are registered once before they reach ERROR and DROPPED.

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - ``reg_req`` into ``clk``
     - two-flop synchronizer
   * - ``reg_addr``, ``reg_write``, ``reg_wdata`` into ``clk``
     - taken when the synchronized request is first seen
   * - acknowledge into ``reg_clk``
     - two-flop synchronizer
   * - read data into ``reg_clk``
     - taken when the synchronized acknowledge rises
   * - ``rst_n`` into ``clk`` and ``reg_clk``
     - reset synchronizer in each domain
   * - ``reg_rst_n`` into ``reg_clk`` and ``clk``
     - reset synchronizer in each domain

BIST controller
~~~~~~~~~~~~~~~

A write of 1 to BIST_CTRL bit 0 moves the controller from idle to draining, clears BIST done, BIST failed and every stored result, and holds the ingress. The controller starts BIST once the cluster has been drained for four consecutive cycles, which is when:

- the ingress holds no flit
- every dispatch queue and every fill request queue is empty
- the return path holds no word
- every tile reports ``idle`` (registered once more in the top)
- the egress holds no flit and sends none

The four cycles cover a command or record that is still crossing a tile's port registers. The start pulse is registered and sent to the top's engine and to the four tiles, which register it once more. The run ends when the top's engine and every tile report done, and no earlier than eight cycles after the start, because the tiles' done flags still show the previous run for a few cycles. The tiles' done flags are registered in the top before they are read, since they arrive late in the cycle and feed the enable of the result register's clock gate. All 22 results are then stored together, and the ingress resumes.

Fill latency
------------

A fill request crosses from a tile's port to the spine's center and its data returns in five clock edges when no other request contends for the target. The limit is six, and the spare cycle is kept for a repeater stage on the spine if the layout needs one.

.. list-table::
   :header-rows: 1

   * - edge
     - register that captures
     - place
   * - 0
     - tile request register (``fill_req_*`` launches)
     - tile, port edge
   * - 1
     - head register of the tile's request queue, loaded straight from the port when the queue is empty
     - spine center
   * - 2
     - SRAM address (macro input), after arbitration and address select, and the read's tile and tag
     - staging target
   * - 3
     - target read register
     - beside the target
   * - 4
     - response register of the tile's return path
     - spine, near the tile's ports
   * - 5
     - tile ``fill_rsp_*`` input register, which returns the credit
     - tile, port edge

The testbench cannot reach inside the design, so ``scripts/fill_latency.sh`` measures the latency in a simulation that probes the tile's request port and its input register. Without contention it must read 5 cycles, and it fails above 6.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
     - uncertainty (setup, hold)
   * - core
     - ``clk``
     - 888 ps
     - 10 ns
     - 27 ps, 8 ps
   * - register port
     - ``reg_clk``
     - 5 ns, asynchronous to ``clk``
     - 10 ns
     - 27 ps, 8 ps

The core period of 888 ps lies just under the 888.9 ps of 1.125 GHz. The tiles run on ``clk`` alone. BIST runs in ``func``. In ``shift`` the tester drives both clock pins at 100 MHz, and ``scan_en`` high and both resets inactive are set by case analysis.

Every tile port is registered on both sides of the boundary. The tile's constraints give the top 60% of the period outside the tile (533 ps), which leaves 355 ps inside, less the setup uncertainty, for the wire from the pin to the tile's port register. Flat timing across both levels then checks the sum.

Wide registers that load on an enable are clocked through ``mxu_clock_gate``, whose test pin on ``scan_en`` keeps every gated clock running in ``shift``. The tile's ``clk`` pin is at the middle of its port edge, and its clock tree is built inside the tile by the stock tree builder. SRAM clock pins hang on the register tree.

Cluster clock tree
~~~~~~~~~~~~~~~~~~

The top's tree is built by ``flow/mxu_cluster/pre_cts.tcl`` and ``post_cts.tcl`` around the stock tree builder:

#. Trunk. ``clk`` enters on the west edge and runs to a root buffer (``clk_spine_root``, BUFx12f) at the center of the spine, clear of the activation pair. Every sink of the top hangs below that root.
#. Held-off sinks. The six staging SRAMs and the four tiles leave the clock net before the tree is built, since the builder would put them on a macro branch and delay the register tree to meet them.
#. Clock gates. A gate whose registers span more than 200 um (half-perimeter) is cloned, one clone for each part of its registers halved down to 120 um, with the same clock, enable and test pins. Only the BIST result bank's gate qualifies: its 198 registers take the results of every tile and span 308 um, and its one tree arrived 112 ps after the other trees' mean and set the balance target for all of them (run cluster-cts-15, runs/cluster_clock_tree.rst). It gets three parts, so the top has 53 clock gates. Each gate is placed at the centroid of its registers, so that its branch is short.
#. Register tree. The builder builds the tree of BUFx12f from the root. It treats the clock gates as sinks with insertion delay, builds their branches first, and delays the free registers to meet them.
#. Rebuilt trees (``flow/mxu_cluster/clock_trees.tcl``). The builder's H-tree puts buffers on the staging SRAMs, whence the legalizer moves them to an SRAM's edge, up to 135 um from their registers. So the free register tree, and every gated tree whose registers see more than 45 ps of slew at SS on placement parasitics, are built again: registers are halved along the longer side of their box where the larger half's span is least, the same number of times throughout a tree, until each leaf drives at most 14 registers within 25 um; each buffer (BUFx12f) stands at the centroid of what it drives, the gate beside the top buffer, except that a buffer whose midpoint falls on a macro stands at the nearer half's buffer, since the legalizer would move it to the macro's edge, off the way. Leaf nets of the other trees over 45 ps are split into groups fed in parallel from the leaf's input, so that no register gains a level. A sink more than 50 um from its buffer, where it is the net's only sink or a split group's buffer, is fed through BUFx12f repeaters along the way, because the delay of a long unbuffered wire does not fall at FF as the cells' does, and a branch balanced at SS on such a wire runs late of the tiles at FF.
#. Balance. Within each rebuilt tree, a leaf whose registers' mean arrival at SS is more than 8 ps ahead of the tree's mean gets a BUFx4f in front of its buffer. The builder's balancing buffers come out. Every tree, gated or free, then gets BUFx4f in front of its gate or root until its registers' mean arrival at SS is within 8 ps (about half a BUFx4f) below that of the latest tree as rebuilt. The insertion delay stays close to that of the builder's tree (588.5 ps to the registers at SS on placement parasitics, against 578.6), and the register arrivals lie within -9.3 to +20.9 ps of their mean (run cluster-cts-10, runs/cluster_clock_tree.rst).
#. Tiles. A branch from the end of the trunk drives the four tile pins, through one root buffer and one buffer for each tile halfway to its pin. The tiles' registers run their view's mean latency behind the pin (260.6 ps at SS). Buffer stages after the spine root, or after the tile root, bring the tiles' registers within 15 ps of the top's mean.
#. SRAMs. Each staging SRAM gets a BUFx12f beside its clock pin, fed from the input of the nearest register leaf buffer.

Registers on port paths must lie within 44 ps (5% of the period) of the mean arrival at every corner, and clock pins see at most 60 ps of slew at TT. The builder's balancing of gated against free branches met neither on this design (run cluster-signoff-4 read 51.8 ps and 174.3 ps, and three designed trees for the gates each missed; runs/cluster_clock_tree.rst). The rebuilt and balanced trees above read, as slow-corner estimates on placement parasitics, 26.9 ps of clock-pin slew at worst and port registers within 11.5 ps of the mean (11.3 ps at FF) (run cluster-cts-10). Without the leaf balance and the macro rule (run cluster-cts-9) the estimate read 28.6 ps at the tree, but 51.7 ps once routed globally (cluster-grt-11), so these figures are judged at global route and at sign-off, not at the tree. Routed and put through the ECO, the tree of cluster-cts-10 passes sign-off's clock check: port registers within 29.3 ps of the mean at SS (24.2 ps at TT, 23.1 ps at FF), clock-pin slew at most 25.2 ps at TT, 504.5 ps of insertion to the registers at SS (run cluster-clocks-7). The cluster's hold is repaired after the tree and again after global routing, both times to a margin of 25 ps (at 30 ps the repair after global routing stalled), and the tile's to 10 ps after its tree and 20 ps after global routing. In both of the cluster's repairs the 259 NoC inputs see their -min input delay 30 ps lower (``flow/mxu_cluster/noc_hold.tcl``, taken off again before the stage's SDC is written): their port wires run 110 to 125 um from the north edge to the spine, and on an earlier route hold on noc_in_data[200] fell 40 ps between that repair's estimate and extraction. The ECO then places hold cells on the routed, extracted database up to a margin of 8 ps at both levels (``flow/eco_hold.tcl``). The tile keeps those 8 ps because flat timing costs a block 4 to 6 ps of hold. At the cluster the ECO's route destroys every signal wire and routes the level again from its guides (``ECO_REROUTE_ALL``), since an incremental route there stopped at 573 markers; on the route of run cluster-signoff-4 it added 12 hold cells (runs/cluster_route.rst). Since routing every wire again can cost a few picoseconds of setup (6.5 ps in run cluster-eco-5), a last step extracts the routed level in a session of its own (``flow/eco_extract.tcl``) and moves each RVT cell on a path within the ECO's setup margin (5 ps at the tile, 15 ps at the cluster) to LVT, whose footprint and pins are the same, so that no wire changes (``flow/eco_setup.tcl``).

On the tile views now in use, with the result bank's gate cloned and the long clock wires repeated, the insertion at SS is 467.4 ps, with port registers within 33.0 ps of the mean and at most 24.3 ps of clock-pin slew at TT (run cluster-signoff-14). Each NoC input's 400 ps budget counts from the reference register's late arrival, while the capture register closes at its early one, so about 75 ps of the budget at SS goes to the derate across that insertion. What is left must carry the port wire over a top-row tile and the enable fan-out into the 128 egress output registers. Before the cluster's hold repair, the ECO therefore puts a repeater on every net of a setup path within its margin whose routed wire takes more than 20 ps to a load (``flow/eco_repeaters.tcl``), and keeps it only where the slack through the net improves. The egress enable crosses the spine SRAM of staging bank 2 and gets one at the SRAM's west edge, which took its paths from -45.5 to +14.3 ps in the ECO's session and to +10.3 ps at sign-off. The ECO reads the extraction before the constraints, so that the port delays count from the register that sign-off chooses.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain, each alone. Each reset pin is synchronized on both edges by an ``mxu_reset_sync`` in each domain that receives it, and the same synchronized signal resets the domain's logic and gates its ports (``noc_in_ready``, ``res_out_valid``, ``reg_ack``). The core reset reaches the tiles through the top, registered once more in each tile. What each reset does at the ports, the timing of the port gating and the minimum pulse of 20 ns are given in the *Lagos-MXU interface*, section Resets.

Test
----

Full scan
~~~~~~~~~

Every flip-flop except the reset and handshake synchronizers is a scan flip-flop. Flip-flops are mapped to DFFHQN and swapped for SDFH, which also has only a QN output, before placement. The swap costs 0.073 um2 a flip-flop (SDFHx1 is 1.35 um wide against 1.08 um for DFFHQNx1, in a 0.27 um row). Scan ports are declared in the RTL of both levels with their outputs tied low, so that the LEF and the RTL agree, and the chains are stitched after placement. No chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - pins (``scan_in``, ``scan_out``)
     - length
   * - top core, 4
     - ``clk``
     - 0 to 3
     - a quarter of the top's ``clk`` flip-flops
   * - top register port, 1
     - ``reg_clk``
     - 4
     - the top's ``reg_clk`` flip-flops
   * - tile t, 4 each
     - ``clk``
     - 5 + 4t to 8 + 4t
     - a quarter of the tile's flip-flops

That is 21 chains with a pin pair each at the top. A project script shifts a pattern through every chain of the final netlists.

Memory BIST
~~~~~~~~~~~

Each wrapper's collar (``mxu_sram_collar``) switches the macro's pins between the function and the BIST engine of its level, and holds the macro's chip enable low while ``scan_en`` or the reset is active. The collar puts one 2:1 select in the address and data path of the macro.

The collar compares each BIST read in slices of one byte. For a read issued with ``bist_check``, the check flag and row are registered when the macro takes the read, and each slice compares its byte of the read data against all zeros or all ones. The slices' mismatch bits are registered, and a cycle later their OR sets the sticky fail flag and, for the first failure, the failing row. The compare is split in this way because the macro's read data arrives late in the cycle.

One engine on each level runs March C- (write 0 up, read 0 write 1 up, read 1 write 0 up, read 0 write 1 down, read 1 write 0 down, read 0 down) on 256 rows at one operation a cycle, broadcast to all collars of its level. That is 10 x 256 = 2,560 operations. Counting the edge that takes the start as edge 0, the first operation is on the pins after edge 1 and the last after edge 2,560. The engine holds busy for two cycles after its last operation, until the collars have recorded that read, and done rises at edge 2,563, about 2.3 us after the start. The top's engine and the four tile engines run in parallel under the BIST controller (see Top), which is started and read through the register port (``BIST_CTRL``, ``BIST_RESULT``).

The testbench's BIST run (``+test=bist +sram_fault``) gives BIST faulty macros: with ``+sram_fault`` the project's SRAM models in tiles 1 and 3 hold bit 0 of row 0xFE at 1 and invert bit 0 of row 0xF8 when a write takes bit 0 of row 0xF0 from 0 to 1. March C- reads its first wrong value at row 0xF8 and its last at row 0xFE, so those eight macros must report failed with first failing row 0xF8, the other fourteen must pass, and STATUS bit 10 must read 1.

Floorplan
---------

Tile outline
~~~~~~~~~~~~

The tile has a 2:1 outline and a placed utilization of 53%, counted with the scan flip-flops and taps before the clock tree and repair buffers. Its core is sized as

   core area = (synthesis cell area + 0.073 um2 x flip-flops + tap area + 4,213 um2) / 0.53, with width = 2 x height.

The macro area is 2 x 16.72 x 84 um (index buffers) plus 2 x 16.72 x 42 um (activation SRAMs), 4,213 um2. The tap area depends on the rows and the macro halos, so it is taken from the placed design. ``scripts/check_floorplan.tcl`` reports the utilization at placement and on the final database.

The ``fakeram_256x128`` has all its signal pins on M4 along one 84 um side, with M1 to M4 obstructed over it, so it must stand upright. The core height is therefore at least 312 rows of 0.27 um (84.24 um), and at that floor the core is 168.48 x 84.24 um (14,193 um2). At 53% this holds 7,522 um2, of which 3,309 um2 is left for cells, scan swap and taps after the macros. A tile whose cells, scan swap and taps need more than that is sized by the formula, with a core taller than the floor. One that needs less is set by the floor, and its utilization then falls below 53% and is listed as a miss with its figure. The same check shows which case holds.

The tile is drawn in R0 with all its ports on the north edge. No signal crosses a macro below M5. The two index SRAMs stand at the west and east ends, flush with the core's north and south edges, with their pins facing inward. The two activation SRAMs stand back to back at the middle of the south edge with their pins facing west and east, and the operand buffer sits just north of them. The crossbar fans out from there to the lanes, which lie in a west and an east half. The fill and result logic and the port registers lie along the north edge. This keeps the crossbar away from the ports and the macros.

Cluster arrangement
~~~~~~~~~~~~~~~~~~~

The bottom row holds ``u_tile0`` (west) and ``u_tile1`` (east) in R0. The top row holds ``u_tile2`` and ``u_tile3`` mirrored about the x axis (MX), so every tile faces the spine and all four show the same pin order along x. The channel between the two tiles of a row is at most 12 um.

The spine is about 92 um tall, which takes an upright 84 um weight bank with 4 um on each side. It holds the six staging SRAMs upright in three back-to-back pairs: two weight banks at the west end between ``u_tile0`` and ``u_tile2``, the activation pair at the center, and two weight banks at the east end between ``u_tile1`` and ``u_tile3``. The request queues, arbiters, ingress and egress sit at the spine's center. The NoC and result pins lie on the north edge in the NoC router's pin order, over the top row and its channel, and reach the spine on M7 or M5. The tiles' abstract leaves each tile's 2.16 um margin open on its west and east edges, so the global router gets no M2 or M3 in strips along the top-row tiles' vertical edges over their height; on an earlier route 40 port nets ran there on M3 (36 ohm/um) and one port buffer saw 351 ps of slew. The repair after global route aims at 55% of the slew limit, since slew on the spine's M6 buses to the tiles' pins grew up to 1.8 times from its estimate to extraction. The register port, ``reg_clk``, ``clk``, the resets and the scan pins lie on the west edge at the spine.

The cluster is 2 x tile width + channel wide and 2 x tile height + 92 um tall. At the tile's height floor, with a 12 um channel, that is about 349 x 260 um.

One pin-order file lists the tile's ports from west to east. The tile's pin placement and the top's placement of the matching spine pins both read it. The data buses sit near the middle of the edge, so that the wires to the spine's center are alike for the west and east tiles.

Layers and power grid
---------------------

.. list-table::
   :header-rows: 1

   * - layer
     - tile
     - top
   * - M1, M2
     - signals, standard-cell rails
     - signals, rails
   * - M3, M4
     - signals
     - signals
   * - M5
     - signals, straps over the SRAMs and logic
     - signals
   * - M6
     - straps whose shapes are the tile's power pins
     - signals
   * - M7
     -
     - signals (the only layer that crosses the tiles), straps onto the tiles' M6 pins
   * - M8, M9
     -
     - straps fed from bumps at 50 um pitch, VDD and VSS in a checkerboard

The top's straps are 0.544 um pairs on M7 at a pitch of 12.657 um, and 2 um pairs on M8 and M9 at a pitch of 7.2 um, the closest that their 1.6 um spacing allows. The M9 straps are the cluster's supply pins. The sign-off solver draws a tile's whole current at the middle of each of its M6 straps, so the M7 pitch divides the 202.512 um between the two tile columns' middles 16 times, and one M7 pair straddles each middle, VSS at 0.544 um to the west of it and VDD at 0.544 um to the east.

Bumps stand at a 50 um pitch over the whole cluster, VDD and VSS in a checkerboard. A bump at this pitch has a pad of about half the pitch, taken as 25 um square, and three or four M9 straps of each net lie under it. The pad joins only the straps of its own net, and the IR analysis feeds each pad at points 2.5 um apart along those straps. The pad lattice is placed so that its columns pass within 1.26 um of the tiles' middles. The chip places every cluster on the same lattice phase. The IR analysis feeds the tile at its M6 pins.

Power and IR drop
-----------------

The power virus runs every column at seven or eight stored indices, in both polarities, with random activations, and keeps all tiles and SRAMs active every cycle. The estimate below was made for 16 lanes, so its tile logic and clock figures are high for 12:

.. list-table::
   :header-rows: 1

   * - part
     - SRAM
     - clock
     - total (estimate)
     - current at 0.63 V
   * - tile
     - 11.4 mW (2 x 3.5 + 2 x 2.2)
     - 6.5 mW
     - 22 mW
     - 35 mA
   * - top, own part
     - 18.4 mW (4 x 3.5 + 2 x 2.2)
     -
     - 26 mW
     - 41 mA
   * - cluster
     -
     -
     - 114 mW
     - 181 mA

The SRAM figures are those set for the IR analysis. The grids are sized against these estimates, and the sign-off power and IR checks on the virus run give the figures at both levels, with the per-rail IR maps.

Static drop may be at most 3% per rail at 1.25 x virus power. Static drop is linear in current, so the limit is applied at 1 x as 3% / 1.25 = 2.4%. The tile's drop adds to the top's drop at the tile's M6 pins, so the 2.4% is split between the levels:

.. list-table::
   :header-rows: 1

   * - level
     - share at 1 x
     - at 0.63 V
   * - top, bumps to tile pins
     - 1.6%
     - 10.1 mV
   * - tile, M6 pins to cells
     - 0.8%
     - 5.0 mV
   * - both
     - 2.4%
     - 15.1 mV

Hot spots are cleared with added straps and vias and by spreading clock buffers, without giving up timing.

Cell mix
~~~~~~~~

SLVT cells may make up at most 35% of the cells at either level. Timing repair is allowed SLVT only within that share, and a project script counts it in the final netlists.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - held by
   * - NoC and result ports
     - 400 ps input and output delay, 0 ps minimum
     - cluster limits, ``func``
   * - register port
     - 2.5 ns of 5 ns
     - cluster limits, ``func``
   * - scan ports
     - 4 ns of 10 ns
     - both levels, ``shift``
   * - port drivers and loads
     - BUFx4 (RVT), 5 fF
     - both levels
   * - tile ports
     - registered on both sides, 533 ps outside the tile
     - tile constraints, then flat timing
   * - fill latency
     - 5 cycles planned, 6 allowed
     - ``scripts/fill_latency.sh``
   * - group throughput
     - 40 cycles a group, with each job's activation groups in one activation write and one activation fill (of their own or shared), for one-group blocks used by five or more jobs (four or more when the block's activation groups come in one write and one fill) and larger blocks by three or more
     - both limits (``bench_group_cycles``)
   * - fill bandwidth at that reuse
     - tile port 25% and banks 50% at reuse 3 and 12 lanes; NoC ingress by its count of flit cycles (Fill bandwidth)
     - bench runs and ``scripts/throughput.sh``
   * - static IR drop
     - 2.4% at 1 x virus power (3% at 1.25 x), 1.6% top and 0.8% tile
     - both limits (``ir_drop_pct``, SS corner)
   * - SRAM power for IR
     - 3.5 mW (256x128), 2.2 mW (256x64)
     - both limits
   * - SLVT cells
     - at most 35%
     - project script
   * - cells
     - at most twice the estimate (52,000 tile, 32,000 top)
     - both limits

Timing is signed off at SS, 0.63 V, 100 C with OCV, and hold also at FF.

The top times each tile through the tile's Liberty view, one per corner (``flow/views.tcl``). OpenROAD's model writer times the tile without its OCV derate and at ideal transitions on every pin, and writes each setup and hold arc from an input to the clock as one figure, which the top does not derate. The view's check arcs are therefore written again by ``flow/view_checks.tcl``: with the tile's derate (0.95 early, 1.05 late) on the inner data and clock delay, as 2 x 4 tables over the clock pin's transition (0 and 100 ps) and the input's (0, 100, 200 and 400 ps). The figure without the derate at ideal transitions must equal the model writer's own, arc for arc. The delay arcs from the clock pin to the outputs stay as written: the top derates them as cell delays, but they assume a sharp edge at the tile's clock pin, about 0.16 ps of setup out of the tile for each ps of transition there (runs/timing_views.rst), which only flat timing judges.

Estimates
---------

The kit's SRAM models have a typical-only Liberty view (clock to output 218 ps, setup 50 ps). Their delays are derated by 10% early and late instead of the 5% OCV of the standard cells. Every figure that depends on SRAM timing (the index read at T1, the staging bank read in the fill path and the BIST compare) is therefore an estimate, and so are the power figures above until the sign-off power run on the virus workload replaces them.

Figures and the runs that give them
-----------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - run
   * - cycles a group, block reused three times
     - at most 40
     - ``+test=virus_workload`` (``FIGURE group_cycles``)
   * - cycles a group under sender streams, one- to eight-group blocks at reuses 2 to 6, activations written and filled once a block or once a job
     - at most 40 under the reuse condition, recorded otherwise
     - ``scripts/throughput.sh``
   * - cycles a group at full density
     - at most 40
     - ``+test=dense`` (``FIGURE dense_one_group_cycles``, ``FIGURE dense_three_group_cycles``)
   * - cycles a group, new block every job
     - recorded
     - ``+test=dense`` (``FIGURE fresh_group_cycles``)
   * - fill latency without contention
     - 5 cycles, at most 6
     - ``scripts/fill_latency.sh``
   * - setup and hold at 888 ps
     - 27 ps and 8 ps uncertainty met
     - sign-off timing at both levels, and flat timing
   * - tile placed utilization, floorplan and scan targets
     - 53%, and the floorplan as specified
     - ``scripts/check_floorplan.tcl``, at placement and on the final database
   * - static IR drop per rail
     - 2.4% at 1 x (0.8% tile, 1.6% top)
     - sign-off IR on the activity of ``+test=virus_workload``
   * - SLVT share
     - at most 35%
     - project cell-mix script
   * - scan chains
     - every chain shifts
     - project scan shift simulation
   * - control outputs after reset
     - none unknown
     - ``scripts/xcheck.sh`` (four-state simulation in Icarus)

Each measured figure is recorded under ``runs/`` with the run that gave it.
