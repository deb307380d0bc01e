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

The sign-off levels carry the module names. The lane count is the parameter ``LANES`` of ``mxu_tile`` (L below), 16 in this release. Trial synthesis may lower it to 12, and it cannot rise above 16 for the reason given under Throughput.

Every SRAM is reached through its wrapper and BIST collar (``mxu_sram_256x128``, ``mxu_sram_256x64``), every clock gate is an ``mxu_clock_gate`` (ICGx1 with its test pin on ``scan_en``), every synchronizer is an ``mxu_sync``, and every reset enters a domain through ``mxu_reset_sync``. All other flip-flops take the synchronized reset synchronously, because no ASAP7 scan flip-flop has an asynchronous reset.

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

The words a group needs follow from the column cost:

.. list-table::
   :header-rows: 1

   * - case
     - bits a column
     - words a group (L = 16, 128 columns)
     - groups in a 256-word block
   * - every column empty
     - 8
     - 8
     - 32
   * - power virus (7 or 8 indices, both polarities)
     - 36 or 40, mean 38
     - about 38
     - 6
   * - full density (8 indices)
     - 40
     - 40
     - 6

A job names 1 to 32 groups, and the 32-group case is reachable only with very sparse columns.

Tile
----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - fill controller
     - takes index and activation fills from the command queue, issues word requests on ``fill_req_*`` against four credits, and writes the returned words into the free index buffer or the activation SRAMs
   * - index unpacker
     - reads the active index buffer one word a cycle and splits up to four columns a cycle into per-lane column queues
   * - scheduler
     - issues each lane's column steps, holds each lane at the group barrier, swaps the operand groups and sequences jobs
   * - operand buffer
     - holds the current and the next activation group with their group sums
   * - crossbar
     - 32 selects of 16 to 1, two 8-bit activations for each lane
   * - lanes
     - pre-add, invert against the group sum, shift by the plane, negate plane 7, accumulate in 24 bits
   * - result drain
     - copies the accumulators to a result register at the end of a job and sends the record on ``res_*`` while the next job runs
   * - BIST engine
     - March C- on the four tile macros, started by ``bist_start``

Tile macros are numbered 0 and 1 (index buffers) and 2 and 3 (activation SRAMs for inputs 0 to 7 and 8 to 15). A group of activations is one 64-bit word at the same row of macros 2 and 3, so a group is read in one cycle.

Pipeline
~~~~~~~~

Each step of the datapath is registered. Step T2 may take two register stages if its timing needs them, which adds one cycle of latency and does not change the rate.

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - work before it
   * - T0
     - index buffer read address
     - next-word logic of the unpacker
   * - T1
     - index word register
     - SRAM read
   * - T2
     - lane column queues
     - column split from the two-word window
   * - T3
     - column step
     - scheduler choice of header and indices
   * - T4
     - selected activations
     - crossbar
   * - T5
     - 24-bit operand
     - pre-add, invert against S, shift by the plane, negate plane 7
   * - T6
     - accumulator
     - one 24-bit adder with its clear

The accumulate loop holds a single adder and its clear, and nothing else. It cannot be pipelined, because a lane presents a new operand every cycle, so select, pre-add, inversion and shift are all done in the stages before it.

Index unpacker
~~~~~~~~~~~~~~

The unpacker holds a window of two index words and a pointer to the next column. In each cycle it takes every complete column in the window, up to four, and writes each into the queue of its lane. Consecutive columns belong to consecutive lanes, so the columns of one cycle always go to different lanes. The window advances by one word when the pointer passes the first word, and the next word is then read.

The column lengths form a chain of four pointer steps in one cycle. The next pointers are computed from each nibble position in advance, so the chain is a series of selects rather than of adders.

Four columns of at most 40 bits are 160 bits, more than the 128 bits a read brings, so the split keeps pace with the reads except when a lane queue is full. A group of short columns is bound by the split instead, at 128 / 4 = 32 cycles.

Each lane has a column queue four entries deep. A lane spends at most four cycles on a column, and the split serves it about once every four to five cycles, so the queues let the split run into the next group while the lanes finish the current one.

Scheduler and the group barrier
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A column with c indices takes max(1, ceil(c/2)) lane cycles. The first step carries the header with the first two indices, and each further step two more indices. A lane therefore runs ahead through its own queue and spends at most 8 x 4 = 32 cycles on a group.

After its eighth column of a group, a lane waits until every lane has finished the group. When the last lane has passed the crossbar stage, the operand buffer copies the next group into the current one and the lanes go on. The next group is read from both activation SRAMs while the current one is in use.

Operand buffer, crossbar and lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The operand buffer holds two groups of 128 bits, next and current, each with its 12-bit group sum. The sum is formed by an adder tree as the next group is loaded. The crossbar gives each lane the two activations named by its step from the current group. Each of the 128 current-group bits therefore drives 32 selects spread over all lanes, which is the densest wiring in the tile and is placed with that in mind (see Floorplan).

In T5 the lane adds its two activations (the second is zero for the last index of an odd count). For an inverted column it negates the pair and adds S on the header step, so the column contributes S - v. The result is shifted left by the plane and negated for plane 7. T6 adds the operand to the 24-bit accumulator.

Commands and buffer states
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile runs commands in order from its queue, with at most one running fill, one running job and one waiting job. Each index buffer is either free or full. An index fill waits for a free buffer and marks it full when its last word is written. A job waits for a full buffer and for every fill that came before it. A job with ``last`` set frees its buffer once the unpacker has read its last word. An activation fill waits while its destination rows overlap the rows of a running or waiting job. Fills run ahead of the jobs that follow them wherever these rules allow, so the next block is loaded while the current jobs run. The rules as seen at the ports, and the fill-complete records, are in the *Lagos-MXU interface*, section Tile commands.

Throughput
----------

With the block resident in its index buffer, a group of L lanes needs:

.. list-table::
   :header-rows: 1

   * - resource
     - cycles a group (L = 16)
     - bound
   * - index reads
     - at most 40, about 38 for the virus
     - 8L columns of at most 40 bits, at 128 bits a read
   * - column split
     - at least 32
     - 128 columns at four a cycle
   * - slowest lane
     - at most 32
     - eight columns at most four cycles each

In steady state a group takes the largest of the three, at most 40 cycles and at least 32. The reads bound it, so the unpacker keeps reading through the barrier and through job changes. The next job's first reads start while the current job's last group is still in the lanes.

A group of L lanes needs up to 8L x 40 / 128 = 2.5L reads, which is 40 at 16 lanes and passes the 40-cycle target above 16. A tile completes 16 channels x 16 inputs = 256 multiply-accumulates in at most 40 cycles, so the cluster does at least 25.6 a cycle, or about 28.8 x 10^9 a second at 1.125 GHz.

The testbench measures the rate at the ports in its virus run and prints ``FIGURE group_cycles N``, the steady-state cycles per group of back-to-back jobs. It becomes the figure ``bench_group_cycles`` that both levels' limits hold at 40.

Fill bandwidth
~~~~~~~~~~~~~~

At 40 cycles a group, a tile reads one index word a cycle, and four tiles read four. The 256-bit NoC brings two staging words a cycle. A weight block must therefore serve several jobs (several activation vectors) for the cluster to keep every tile at full rate. For a block reused by k jobs:

.. list-table::
   :header-rows: 1

   * - reuse k
     - tile fill port
     - staging banks (reads and ingress writes)
     - NoC ingress
     - group rate
   * - 1
     - 50%
     - 100%
     - 100%
     - about 80 cycles, bound by the NoC
   * - 2
     - 50%
     - 100%
     - 100%
     - 40 cycles, with no margin
   * - 3
     - 33%
     - 67%
     - 67%
     - 40 cycles

At k = 3 each tile needs 1/3 word a cycle, the four tiles read 4/3 words a cycle and the ingress writes 4/3, which is 8/3 accesses a cycle over four banks, and the NoC carries 2/3 flit a cycle. The third of spare capacity carries activation writes, tile commands and arbitration losses. The throughput target and the virus run are stated for a reuse of three or more. With a new block for every job, the cluster runs at the NoC rate of about 80 cycles a group.

A tile's four credits allow four requests in every six cycles without contention, since a credit returns with its response at edge 5 (see Fill latency) and is used again at the next edge. That is 67% of the port, twice the 33% the budget needs. A block of 256 words then loads in at least 384 cycles, while the block it replaces is read by at least three jobs of at least one cycle a word, at least 768 cycles for a full block.

Results leave on the 128-bit egress as a head flit and three payload flits. Even one-group jobs last at least 32 cycles, so four tiles send at most 16 flits in 32 cycles, half of the egress, plus one flit for each fill-complete record.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - NoC ingress
     - 256-bit ``noc_in_*`` with a skid buffer, head-flit decode, weight and activation staging writes, and tile commands into the dispatch queues
   * - staging
     - four weight banks (``fakeram_256x128``) holding 1,024 words, and two activation-staging SRAMs (``fakeram_256x64``) read as one 128-bit word, holding 256 groups
   * - bank crossbar
     - a four-deep request queue for each tile, one round-robin arbiter for each of the five targets, and the return path onto each tile's ``fill_rsp_*``
   * - dispatch
     - one command queue for each tile, feeding ``job_*``
   * - egress
     - round-robin over the four tiles' ``res_*`` onto ``res_out_*``, filling in the tile field
   * - register port
     - four-phase ``reg_req`` and ``reg_ack`` in the ``reg_clk`` domain, with the register file in the ``clk`` domain
   * - BIST controller
     - starts BIST of all 22 macros and collects pass, fail and the first failing row of each

Staging
~~~~~~~

The weight banks are word-interleaved. Staging word A is row A / 4 of bank A mod 4, so consecutive words rotate over the banks. A weight write flit carries two consecutive words, which always land in two different banks and are written in the same cycle. A tile's fill of consecutive words visits the four banks in turn, which spreads four tiles' fills over all banks. The two activation-staging SRAMs are written and read together as one 128-bit target. A staging word may be rewritten only after every fill that reads it has sent its fill-complete record, because a write that comes after a fill's command in NoC order may or may not be seen by that fill.

Bank crossbar
~~~~~~~~~~~~~

Each tile's requests enter a queue of four entries, as deep as the tile's credits, so it never overflows. A request that finds its queue empty goes straight to the arbiter. Only the head of each queue requests, so a tile is granted at most one word a cycle, and its responses come back one a cycle and in the order of its requests. Each of the five targets (four weight banks and the activation pair) has a round-robin arbiter over the four tiles and the ingress. The ingress takes a write flit only when both of its banks grant it.

The queues and arbiters sit together at the spine's center, so the arbitration loop stays local and every crossing of the spine is a plain registered transfer. The longest top path is the address from the center to the farthest bank, about 180 um.

Dispatch, egress and register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tile commands are queued for their tile and passed on in order. A command is queued only after every earlier staging write has been written, so a fill that follows a write in NoC order reads the new data. The egress takes one whole record at a time from each tile in round-robin order, so the records of one tile keep their order and a record is sent without gaps.

The register port's request enters ``clk`` through an ``mxu_sync``, and the acknowledge returns to ``reg_clk`` through another. Address, write data and direction are held stable by the master and are sampled in ``clk`` only after the synchronized request is seen. Read data is held in a ``clk`` register from before the acknowledge rises until the request falls.

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - ``reg_req`` into ``clk``
     - two-flop synchronizer
   * - ``reg_addr``, ``reg_write``, ``reg_wdata`` into ``clk``
     - qualified by the synchronized request
   * - acknowledge into ``reg_clk``
     - two-flop synchronizer
   * - read data into ``reg_clk``
     - qualified by the synchronized acknowledge
   * - ``rst_n`` into ``clk`` and ``reg_clk``
     - reset synchronizer in each domain
   * - ``reg_rst_n`` into ``reg_clk`` and ``clk``
     - reset synchronizer in each domain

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
     - tile's request queue, bypassed when empty
     - spine center
   * - 2
     - SRAM address and grant (macro input)
     - staging bank
   * - 3
     - bank read register
     - beside the bank
   * - 4
     - response register of the tile's return path
     - spine, near the tile's ports
   * - 5
     - tile ``fill_rsp_*`` input register
     - tile, port edge

The testbench cannot reach inside the design, so a project script measures the latency in a simulation that probes the tile's request port and its input register. Without contention it must read 5 cycles.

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

The tile's ``clk`` pin is at the middle of its port edge, and its clock tree is built inside the tile. The top's tree starts at the spine's center and reaches each tile's pin earlier by that tile's insertion delay, so registers on both sides of the spine see the same arrival. SRAM clock pins hang on the register tree. Wide registers that load on an enable are clocked through ``mxu_clock_gate``, whose test pin on ``scan_en`` keeps every gated clock running in ``shift``.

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
     - length (estimate)
   * - top core, 4
     - ``clk``
     - 0 to 3
     - from the top's flip-flop count
   * - top register port, 1
     - ``reg_clk``
     - 4
     - from the top's flip-flop count
   * - tile t, 4 each
     - ``clk``
     - 5 + 4t to 8 + 4t
     - about 1,500 (6,000 flip-flops a tile)

That is 21 chains with a pin pair each at the top. A tile chain of 1,500 flip-flops takes 15 us to load at 100 MHz. A project script shifts a pattern through every chain of the final netlists.

Memory BIST
~~~~~~~~~~~

Each wrapper's collar switches the macro's pins between the function and the BIST engine of its level, holds the macro's chip enable low while ``scan_en`` or the reset is active, and compares each BIST read one cycle after it is issued against an all-zero or all-one word. It keeps a sticky fail flag and the first failing row. The collar puts one 2:1 select in the address and data path of the macro.

One engine on each level runs March C- (write 0 up, read 0 write 1 up, read 1 write 0 up, read 0 write 1 down, read 1 write 0 down, read 0 down) on 256 rows at one operation a cycle, broadcast to all collars of its level. That is 10 x 256 = 2,560 operations, and done rises 2,562 cycles after the start is taken, about 2.3 us. The top's engine and the four tile engines run in parallel. The BIST controller is started and read through the register port (``BIST_CTRL``, ``BIST_RESULT``), and waits until every tile is idle before it starts, as the *Lagos-MXU interface* describes.

Floorplan
---------

Tile outline
~~~~~~~~~~~~

The tile has a 2:1 outline and a placed utilization of 53%, counted with the scan flip-flops and taps before the clock tree and repair buffers. Its core is sized as

   core area = (synthesis cell area + 0.073 um2 x flip-flops + tap area + 4,213 um2) / 0.53, with width = 2 x height.

The macro area is 2 x 16.72 x 84 um (index buffers) plus 2 x 16.72 x 42 um (activation SRAMs), 4,213 um2. The tap area depends on the rows and the macro halos, so it is taken from the placed design. A script reports the utilization at placement and on the final database.

The ``fakeram_256x128`` has all its signal pins on M4 along one 84 um side, with M1 to M4 obstructed over it, so it must stand upright. The core height is therefore at least 312 rows of 0.27 um (84.24 um), and at that floor the core is 168.48 x 84.24 um (14,193 um2). At 53% this holds 7,522 um2, of which 3,309 um2 is left for cells, scan swap and taps after the macros. If the tile's cells come in below that, the floor sets the outline, the utilization falls below 53%, and the miss is listed with its figure. Trial synthesis decides this.

The tile is drawn in R0 with all its ports on the north edge. No signal crosses a macro below M5. The two index SRAMs stand at the west and east ends, flush with the core's north and south edges, with their pins facing inward. The two activation SRAMs stand back to back at the middle of the south edge with their pins facing west and east, and the operand buffer sits just north of them. The crossbar fans out from there to the lanes, which lie in a west and an east half. The fill and result logic and the port registers lie along the north edge. This keeps the crossbar away from the ports and the macros.

Cluster arrangement
~~~~~~~~~~~~~~~~~~~

The bottom row holds ``u_tile0`` (west) and ``u_tile1`` (east) in R0. The top row holds ``u_tile2`` and ``u_tile3`` mirrored about the x axis (MX), so every tile faces the spine and all four show the same pin order along x. The channel between the two tiles of a row is at most 12 um.

The spine is about 92 um tall, which takes an upright 84 um weight bank with 4 um on each side. It holds the six staging SRAMs upright in three back-to-back pairs: two weight banks at the west end between ``u_tile0`` and ``u_tile2``, the activation pair at the center, and two weight banks at the east end between ``u_tile1`` and ``u_tile3``. The request queues, arbiters, ingress and egress sit at the spine's center. The NoC and result pins lie on the north edge in the NoC router's pin order, over the top row and its channel, and reach the spine on M7. The register port, ``reg_clk``, ``clk``, the resets and the scan pins lie on the west edge at the spine.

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

The bumps cover the whole cluster, about 7 x 5 sites at the floor outline. The IR analysis feeds the top at the bump sites and the tile at its M6 pins.

Power and IR drop
-----------------

The power virus runs every column at seven or eight stored indices, in both polarities, with random activations, and keeps all tiles and SRAMs active every cycle. Its estimated power is:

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
     - project script
   * - group throughput
     - 40 cycles a group, block reused by three or more jobs
     - both limits (``bench_group_cycles``)
   * - fill bandwidth at that reuse
     - tile port 33%, banks 67%, NoC 67%
     - bench runs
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
     - testbench virus run (``FIGURE group_cycles``)
   * - cycles a group, new block every job
     - recorded, about 80
     - testbench new-block run
   * - fill latency without contention
     - 5 cycles, at most 6
     - project fill-latency simulation
   * - setup and hold at 888 ps
     - 27 ps and 8 ps uncertainty met
     - sign-off timing at both levels, and flat timing
   * - tile placed utilization
     - 53%
     - project floorplan check, at placement and on the final database
   * - static IR drop per rail
     - 2.4% at 1 x (0.8% tile, 1.6% top)
     - sign-off IR on the virus run
   * - SLVT share
     - at most 35%
     - project cell-mix script
   * - scan chains
     - every chain shifts
     - project scan shift simulation
   * - control outputs after reset
     - none unknown
     - project four-state simulation (Icarus)

None of these figures has been measured yet. Each will be recorded under ``runs/`` from the run named here.
