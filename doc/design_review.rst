Lagos-MXU design review
=======================

The plan was reviewed before any design work, from the requirements and the plan alone. Each fault below was shown with a concrete failing case, checked against the plan and the kit files, and fixed in the plan before the specification was written. Rows R1 to R11 come from that review and rows R12 to R15 from a second reading of the plan against the port contract. Row R16 comes from a reading of the built RTL against the plan. No requirement was eased.

Bench runs are named by their plusargs, and the project's own checks by their path. A later change to the architecture is reviewed in the same way and adds rows here.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With one request register per tile, two tiles fill from one bank and one loses arbitration. The stall reaches the loser's register only at edge 4, so the requests it launched at edges 1 to 3 find the register full and are lost. Stop-and-wait instead gives one word in four cycles.
     - high
     - A four-deep request queue for each tile beside the arbiters, bypassed when empty, and four credits in the tile.
     - ``+test=contention`` (all four tiles on one bank, every tag answered once, no word lost), and ``scripts/fill_latency.sh`` (5 edges without contention, limit 6)
   * - R2
     - With the request register near the tile and the arbiter at the bank, the hold-or-load decision made a round trip of about 550 um across the spine, about 986 ps at SS against an 888 ps period.
     - medium
     - Queues and arbiters sit together at the spine's center, so the arbitration loop is local and the spine crossings are plain registered transfers.
     - Placed timing at SS of the fill path from each tile's request port to the farthest bank, in the run record of the cluster's placement
   * - R3
     - Word-aligned regions per lane cost more than 40 reads a group. A one-group job at full density reads 16 x 3 = 48 words, a three-group job 42.7 a group, and the six-group virus exactly 40 with no spare cycle.
     - high
     - One dense stream per block, plane-major within a group, split by a shared unpacker into per-lane column queues. A group costs ceil(bits / 128) reads, at most 40 and about 38 for the virus. The fill command carries the stream's length.
     - ``+test=dense`` (``dense_one_group_cycles``, ``dense_three_group_cycles``) and ``+test=virus_workload`` (``group_cycles``), each at most 40 cycles a group
   * - R4
     - Four tiles at full rate read four staging words a cycle while the NoC brings two, so a new weight block for every job drops the cluster to about 80 cycles a group.
     - high
     - The throughput target is stated for senders that send each job's activation groups in one activation write and one activation fill, of their own or shared, and use one-group blocks for five or more jobs (four or more when a block's activation groups come in one write and one fill) and larger blocks for three or more. It rests on a count of the ingress's cycles that takes in every head flit, both cycles of each activation flit, and a cycle for each further activation write, fill and odd write (at 12 lanes and reuse 3, tile port 25% and banks 50%). A reuse of two does not hold it. SRAM power for IR stays at the fixed figures of the requirements.
     - ``+test=virus_workload`` at reuse three prints ``group_cycles`` of at most 40, ``+test=dense`` records the NoC-bound rate as ``fresh_group_cycles``, and ``scripts/throughput.sh`` measures one- to eight-group blocks at reuses 2 to 6, with activations written and filled once a block or once a job (run throughput-2)
   * - R5
     - The core raises its acknowledge and ``rst_n`` then falls. The ``reg_clk`` side still passes the acknowledge while the read data is being cleared, and a short reset can let the access be performed twice.
     - high
     - The core reset is synchronized into ``reg_clk``, where it holds ``reg_ack`` low and stops read-data capture. The register reset is synchronized into ``clk``, where it stops the core from acting on a request. No register has a side effect on read, and a repeated write has the effect of one.
     - ``+test=reset_core`` (core reset 1 to 10 ns after the core's acknowledge) and ``+test=reset_reg`` (register reset during a core access)
   * - R6
     - ``rst_n`` falls 0.3 ns after an edge while ``noc_in_valid`` and ``noc_in_ready`` are high. The router retires the flit at the next edge and the same edge clears the buffer, so the flit is lost on both sides. ``res_out_valid`` and ``reg_ack`` fail alike.
     - medium
     - ``noc_in_ready``, ``res_out_valid`` and ``reg_ack`` are gated by the same synchronized reset that resets the logic behind them. A transfer in the two edges after the pin falls belongs to the traffic the reset cuts, and none completes after that until the reset ends.
     - ``+test=reset_core`` and ``+test=reset_reg``, each reset asserted just after a clock edge in mid-traffic
   * - R7
     - After a core reset in mid-packet the router presents the rest of the packet, and its payload is decoded as a head flit.
     - medium
     - Head flits are marked (``noc_in_head``, ``res_out_head``). After a reset the ingress drops payload flits until a head flit and counts them. A packet cut by a reset is lost.
     - ``+test=reset_core`` (reset in mid-packet, followed by a packet that must decode correctly)
   * - R8
     - The index SRAM's pins lie along its 84 um side, not a short side, and a 90 um tile-height floor was 6 um more than the macro needs, which put 53% out of reach.
     - medium
     - Core height floor of 312 rows (84.24 um), index SRAMs flush with the north and south core edges, pin facing corrected.
     - ``scripts/check_floorplan.tcl`` (utilization, macro orientation, pin sides) on the placed tile
   * - R9
     - The core-size formula left out the scan swap (0.073 um2 a flip-flop) and the taps, so the placed utilization would read 55 to 57%.
     - medium
     - The core is sized from synthesis area plus scan swap and taps. The 53% is the placed utilization before the clock tree and repair, reported at placement and at the end.
     - ``scripts/check_floorplan.tcl`` at placement and on the final database
   * - R10
     - The virus power was estimated about 20% low (about 6,000 flip-flops a tile, 6.5 mW of clock a tile, about 3 mW on the spine buses). A grid sized for 95 mW would read about 3.6% at 1.25 x.
     - medium
     - Estimate raised to 22 mW a tile and 26 mW for the top's own part (about 114 mW a cluster), grids sized against it, chains restated at about 1,500 flip-flops.
     - Sign-off power and IR at both levels on the activity of ``+test=virus_workload``, with the per-rail IR maps
   * - R11
     - "12 to 20 lanes accepted, throughput scales with it" can be read as allowing 20 lanes at 2.5 cycles a lane, 50 cycles a group.
     - none
     - Not adopted. A group must take at most 40 cycles and L lanes need up to 2.5 L reads, with one read cycle lost at each change of job. At 16 lanes a full-density group needs exactly 40 reads, so the lost cycle takes every such job over 40 cycles a group, and L stays between 12 and 15. It is 12 in this release.
     - ``group_cycles`` of ``+test=virus_workload`` at 12 lanes
   * - R12
     - Tile 0 has requests queued for banks 1 and 2, and both banks grant in the same cycle. Two words reach its single ``fill_rsp`` port together, one is lost, its credit never returns, and the fill hangs.
     - high
     - Only the head of each tile's queue requests, so a tile is granted at most one word a cycle and its responses return in order.
     - ``+test=contention`` (each tile starting one bank after the one before, beside an ingress write, so that one tile's requests meet several banks under contention)
   * - R13
     - A reset asserted asynchronously reaches the other clock domain and the NoC router at an arbitrary time. ``noc_in_ready`` can fall just before a router edge, and flip-flops in the other domain leave reset state in mid-cycle while their neighbours run.
     - high
     - Both edges of each reset are synchronized in each domain that receives it. Port gating and the domain's logic are reset from the same registered signal. A reset must last at least 20 ns (four ``reg_clk`` periods) so that both domains see it.
     - ``+test=reset_core`` and ``+test=reset_reg``, ``scripts/xcheck.sh`` (no control output unknown after the resets), and the sign-off crossings check
   * - R14
     - The host writes block B to staging, sends an index fill for it, and then writes the next block to the same words. The fill is queued behind a running job and reads part of B and part of the new block.
     - high
     - Each finished fill sends a fill-complete record on the result port. A staging word may be rewritten only after every fill that reads it has completed, or after a core reset has ended them.
     - ``+test=ordering`` (weight and activation staging rewritten as soon as the fill-complete record of the fill that reads them arrives)
   * - R15
     - An index fill for the next block arrives while jobs of the current block run. Nothing orders them, so the fill can overwrite the buffer a job reads, a job can start on a half-filled buffer, and an activation fill can overwrite rows a waiting job still needs.
     - high
     - Each index buffer is free or full. Fills wait for a free buffer and jobs for a full one, the job marked last frees its buffer, and activation fills wait while their rows overlap a running or waiting job.
     - ``+test=ordering`` (an activation fill onto the rows of a waiting job, a short block over a long one, blocks filled ahead of their jobs), ``+test=boundaries`` (activation fills onto the wrapped rows of a job that waits behind a long index fill), ``+test=virus_workload`` and ``+test=dense``
   * - R16
     - The plan states that four credits cover the registered round trip at one request a cycle. A request launched at edge 0 returns its credit with the response registered at edge 5, and the credit is used again at edge 6, so a tile makes at most four requests in six cycles.
     - low
     - No change. At 67% of the port a block of W index words loads in 1.5W cycles, longer than one job takes to read it and less long than two. The specification places each block's fills in the command stream where two jobs run while the block loads (Fill bandwidth), which keeps the fill off the critical path.
     - ``+test=virus_workload`` (``group_cycles``) and ``+test=dense`` (``dense_one_group_cycles``, ``dense_three_group_cycles``)
