Lagos-MXU interface
===================

Lagos-MXU is one matrix cluster of the inference accelerator. It takes weight blocks, activation groups and commands on a 256-bit NoC ingress port, runs jobs on four tiles, and returns results and fill completions on a 128-bit result port. A register port on its own clock starts memory BIST and reads status. This document gives everything that can be seen at the ports of ``mxu_cluster`` and of its partition ``mxu_tile``, in enough detail to verify either from its ports.

The lane count ``LANES`` (L below) is a parameter of ``mxu_tile``, 12 in this release. Every number that depends on it is given for L lanes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func`` mode
     - ``shift`` mode
   * - core
     - ``clk``
     - 888 ps (1.125 GHz)
     - 10 ns
   * - register port
     - ``reg_clk``
     - 5 ns, asynchronous to ``clk``
     - 10 ns

The tiles run on ``clk`` alone. In ``shift`` mode ``scan_en`` is high, both resets are inactive, and both clock pins are driven at 100 MHz.

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``noc_in_valid``
     - in
     - 1
     - ``clk``
     - ingress flit valid
   * - ``noc_in_ready``
     - out
     - 1
     - ``clk``
     - ingress flit accepted when high with ``noc_in_valid``
   * - ``noc_in_head``
     - in
     - 1
     - ``clk``
     - flit is a head flit
   * - ``noc_in_data``
     - in
     - 256
     - ``clk``
     - flit
   * - ``res_out_valid``
     - out
     - 1
     - ``clk``
     - result flit valid
   * - ``res_out_ready``
     - in
     - 1
     - ``clk``
     - result flit taken when high with ``res_out_valid``
   * - ``res_out_head``
     - out
     - 1
     - ``clk``
     - flit is a head flit
   * - ``res_out_data``
     - out
     - 128
     - ``clk``
     - flit
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - register request (four-phase)
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - register acknowledge (four-phase)
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, low in ``func``
   * - ``scan_in``
     - in
     - 21
     - both
     - chain inputs
   * - ``scan_out``
     - out
     - 21
     - both
     - chain outputs

Chains 0 to 3 of ``scan_in`` and ``scan_out`` are the top's core chains, chain 4 is its ``reg_clk`` chain, and chains 5 to 20 are the tiles' chains (tile t, chain k at 5 + 4t + k). In the RTL the scan outputs are tied low. The chains are stitched in the netlist after placement.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top, active low, registered in the tile, and one cycle low resets the tile
   * - ``job_valid``, ``job_ready``
     - in, out
     - 1, 1
     - command handshake
   * - ``job_data``
     - in
     - 37
     - command (format below)
   * - ``fill_req_valid``
     - out
     - 1
     - staging read request, one a cycle, against four credits
   * - ``fill_req_target``
     - out
     - 3
     - 0 to 3 weight bank, 4 to 7 activation staging
   * - ``fill_req_addr``
     - out
     - 8
     - row in the target
   * - ``fill_req_tag``
     - out
     - 2
     - credit number, returned with the data
   * - ``fill_rsp_valid``
     - in
     - 1
     - staging read data valid, never stalled
   * - ``fill_rsp_tag``
     - in
     - 2
     - tag of the request
   * - ``fill_rsp_data``
     - in
     - 128
     - staging word
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - record flit handshake
   * - ``res_head``
     - out
     - 1
     - flit is a record's head flit
   * - ``res_data``
     - out
     - 128
     - record flit
   * - ``idle``
     - out
     - 1
     - no command queued or running and no record waiting (a job counts as finished once its record is queued)
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse, starts BIST of the tile's four macros
   * - ``bist_done``
     - out
     - 1
     - high from the end of BIST until the next start or reset
   * - ``bist_fail``
     - out
     - 4
     - a failure was seen, one bit a macro, zero after reset and after a run without a failure
   * - ``bist_fail_addr``
     - out
     - 32
     - first failing row, eight bits a macro (macro k in bits 8k+7 to 8k), zero after reset and while its macro has not failed
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - chain inputs and outputs

Every tile port is registered inside the tile. A tile has four credits for fill requests. A credit is taken by each request and returned by the response with the same tag, so the top never holds more than four requests of one tile.

Tile macros are numbered 0 (index buffer 0), 1 (index buffer 1), 2 (activation SRAM for inputs 0 to 7) and 3 (activation SRAM for inputs 8 to 15).

Data formats
------------

Weights and activations are signed 8-bit integers. A weight w is taken as bit-planes b7 to b0 with w = -128 b7 + 64 b6 + ... + b0.

Column
   One bit-plane of one output channel over the 16 inputs of a group. A column is a header of two nibbles followed by ``count`` index nibbles. The first header nibble is ``count`` (0 to 8). The second header nibble is 1 when the column is inverted and 0 otherwise, and the tile reads only its bit 0. The index nibbles name inputs 0 to 15 in ascending order. A column with eight ones or fewer lists its ones. A column with more than eight ones is inverted and lists its zeros, so its count is at most 7. A column therefore takes 2 to 10 nibbles. A count above 8 is never written by the encoder. The tile takes it as 8, so the rest of that job's result is not specified.

Column value
   For the 16 activations a0 to a15 of the group, a column that lists the set I has the value v = sum of a_i over I, or S - v for an inverted column, where S is the sum of all 16 activations. A column of plane p adds v times 2^p to its lane's sum, and a column of plane 7 subtracts v times 128.

Weight block
   The columns of G groups for L output channels in one nibble stream. Groups come in order. Within a group the columns run plane-major, plane 7 of lanes 0 to L-1 first, then plane 6, down to plane 0. The column of group g, plane p and lane l is column number 8Lg + L(7 - p) + l. Nibble n of the stream is bits 4m+3 to 4m of word n / 32, with m = n mod 32. Columns cross word boundaries freely. The stream takes ceil(4 x nibbles / 128) words, at most 256, and the rest of its last word is zero. A tile reads a block only up to the length that its fill gave, and nibbles past that length read as zero, which decodes as empty columns.

Activation group
   16 activations in a 128-bit word, a_i in bits 8i+7 to 8i. Activation staging row r holds group r. In a tile, group r is bits 63 to 0 at row r of activation SRAM 0 and bits 127 to 64 at row r of activation SRAM 1, so a group is read in one cycle.

Result
   The L sums of a job, each a 24-bit two's complement number wrapped modulo 2^24. Result of lane l is bits 24l+23 to 24l of a 384-bit vector, which is sent as three 128-bit flits, bits 127 to 0 first. Bits above 24L are zero.

Staging addresses
   The four weight banks form one space of 1024 words. Word address A is row A / 4 of bank A mod 4, so consecutive words rotate over the banks. The activation staging space is 256 groups.

NoC ingress
-----------

A flit is transferred at a rising edge of ``clk`` with ``noc_in_valid`` and ``noc_in_ready`` both high. A flit that has not been taken may be withdrawn or changed, and only a taken flit counts. A packet is a head flit (``noc_in_head`` high) followed by its payload flits (``noc_in_head`` low). The head flit's fields are:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - kind
     - 1 weight staging write, 2 activation staging write, 3 tile command; other values are errors
   * - 5:4
     - tile
     - target tile (kind 3)
   * - 7:6
     - op
     - command (kind 3): 0 index fill, 1 activation fill, 2 job; 3 is an error
   * - 15:8
     - tag
     - command tag (kind 3), returned in the command's record
   * - 25:16
     - address
     - start word (kind 1), start group in 23:16 (kind 2), source word (index fill), source group in 23:16 (activation fill), activation base group in 23:16 (job)
   * - 39:32
     - count
     - payload flits minus one (kinds 1 and 2), words minus one (index fill), groups minus one (activation fill), groups minus one in 36:32 (job, 1 to 32 groups)
   * - 47:40
     - destination
     - first tile activation row (activation fill)
   * - 48
     - last
     - the job is the last one to use its index buffer (job)

Bits not listed are ignored and should be zero.

A weight staging write of n payload flits writes words A + 2k (flit bits 127:0) and A + 2k + 1 (flit bits 255:128) from flit k, for k = 0 to n - 1, with addresses modulo 1024. An activation staging write writes groups A + 2k and A + 2k + 1 likewise, modulo 256. A tile command has no payload. It is queued for its tile and passed on in order.

The ingress handles packets in the order they arrive. A write flit is accepted only when both of its words can be written, and a later tile command is queued only after every earlier write has been written. A fill that follows a write in the NoC order therefore reads the new data.

Errors. A head flit of an unknown kind, or a tile command with op 3, is dropped and sets a bit of ERROR. A head flit that arrives while payload is still expected ends the earlier packet, whose remaining words are not written, and sets ERROR bit 1. Payload flits that arrive while no payload is expected are dropped, counted in DROPPED, and accepted at the full rate. This is also how the ingress finds the next packet after a reset.

Result egress
-------------

A flit is transferred at a rising edge of ``clk`` with ``res_out_valid`` and ``res_out_ready`` both high. A flit offered on ``res_out`` stays, with ``res_out_valid`` high and its head and data unchanged, until it is taken or a core reset cuts it. Each record is one head flit (``res_out_head`` high), followed by three payload flits for a job result.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - kind
     - 1 job result (three payload flits follow), 2 fill complete (no payload)
   * - 5:4
     - tile
     - tile that made the record
   * - 7:6
     - op
     - op of the command (0 index fill, 1 activation fill, 2 job)
   * - 15:8
     - tag
     - tag of the command

All other bits are zero. A record is sent on ``res_out`` without gaps once its head flit has gone, and only once all of it is held in the egress. Records of one tile leave in the order the tile finished them. Records of different tiles are interleaved by round-robin, so their order is free. The tile port ``res_*`` carries the same records with the tile field zero, and the egress fills it in. At the tile port the flits of a record are two cycles apart, because the tile sees ``res_ready`` through its input register. When a fill and a job of one tile complete in the same cycle, the fill's record goes first.

Tile commands
-------------

``job_data`` holds the command fields of the head flit: op in 1:0, tag in 9:2, address in 19:10, count in 27:20, destination in 35:28 and last in 36. A command is taken at an edge with ``job_valid`` and ``job_ready`` high.

Index fill
   Reads ``count`` + 1 consecutive staging words from the source word address, modulo 1024, into the free index buffer, from its row 0, and records the length. The fill waits until that buffer is free. The two buffers are filled alternately, starting at buffer 0 after reset. When the last word is written the buffer is full and a fill-complete record is sent.

Activation fill
   Copies ``count`` + 1 groups from activation staging, starting at the source group, to the tile's activation rows starting at the destination, both modulo 256. It waits while its destination rows overlap the rows of a job that is running or waiting to run, so it never overwrites a group that an earlier job still reads. When the last group is written a fill-complete record is sent.

Job
   Multiplies ``count`` + 1 activation groups, group g read from activation row base + g modulo 256, by the block in the next full index buffer, and sends the L sums as a job result record. Buffers are used alternately, starting at buffer 0. A job waits until its buffer is full and every fill that came before it has completed. A job with ``last`` set frees its buffer once it has read it, so the next index fill can use it. Jobs run back to back. The next job's reads start while the current job's last groups are still in the lanes, and its result drains while the next job runs.

The tile takes commands in order. It holds at most one running fill and three jobs: one finishing in the lanes, one reading its index words and one waiting. ``job_ready`` high means that the tile has room for two more commands. An activation fill waits on the rows of all three jobs. A command with op 3 is dropped without a record. Fills run ahead of the jobs that follow them wherever these rules allow, so a block for the next jobs is loaded while the current jobs run.

Fill protocol
   A fill request leaves the tile's request register at an edge, and its data is registered in the tile five edges later when no other request contends for the target. Requests of one tile are answered in the order they were made. A credit is free again one edge after its response is registered, so a tile makes at most four requests in six cycles. The four weight banks and activation staging are each shared by round-robin among the four tiles and the ingress. At most one request of a tile is granted in a cycle.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - NoC write and a tile fill on one staging word
     - A fill whose command comes after the write in NoC order reads the new data. A write that comes after a fill's command may be read by that fill or not, so the sender must wait for the fill-complete record, or a core reset, before it rewrites the words the fill reads.
   * - Two or more tiles filling from one bank
     - Requests are served by round-robin, one word a cycle a bank. Every request is answered once, with its own tag and the data at its address. The order between tiles is free.
   * - Index fill and job on one index buffer
     - A fill writes only a free buffer and a job reads only a full one, so they never meet. A fill waits for the ``last`` job of the buffer's block.
   * - Activation fill and job on one activation row
     - The fill waits until no running or waiting job reads the row. A job waits for every earlier fill.
   * - Two register accesses
     - The four-phase protocol allows one at a time.
   * - Register access during a core reset
     - The access waits and completes after the reset, from the register values after reset.
   * - Register access during a register port reset
     - The access is abandoned. No register is written in part. A request that is still high when ``reg_rst_n`` rises is then performed as a new access.
   * - BIST start during traffic
     - The ingress stops taking flits, BIST waits until every tile is idle and every record has left, runs, and the ingress resumes.

Register port
-------------

A four-phase handshake on ``reg_clk``. The master sets ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises ``reg_req``. They must stay stable until ``reg_ack`` is high. The cluster performs the access in the ``clk`` domain and raises ``reg_ack``, with ``reg_rdata`` valid for a read. The master lowers ``reg_req``, the cluster lowers ``reg_ack``, and the next access may begin once ``reg_ack`` is low. ``reg_rdata`` keeps the data of the last read until the next access completes, and is zero after a write and after either reset. ``reg_ack`` is high at or before the sixth rising edge of ``reg_clk`` after ``reg_req`` rises, unless a reset intervenes.

No register has a side effect on read, and writing the same value twice has the same effect as writing it once, so an access that is performed again after either reset gives the same result.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x00
     - ID
     - read
     - 31:16 0x4D58, 15:8 tiles (4), 7:0 lanes (L)
   * - 0x01
     - SCRATCH
     - read, write
     - 31:0 free for software, reset 0
   * - 0x02
     - STATUS
     - read
     - 3:0 tile idle, 4 ingress idle, 8 BIST running, 9 BIST done, 10 BIST failed in any macro
   * - 0x03
     - ERROR
     - read, write 1 to clear
     - 0 unknown kind, 1 packet cut by a head flit, 2 tile command op 3
   * - 0x04
     - BIST_CTRL
     - read, write
     - 0 write 1 to start BIST of all 22 macros, ignored while BIST runs; reads as BIST running
   * - 0x05
     - DROPPED
     - read
     - 15:0 payload flits dropped, saturating, reset 0
   * - 0x10 to 0x25
     - BIST_RESULT m
     - read
     - 9 done, 8 failed, 7:0 first failing row (zero while the macro has not failed), for macro m, reset 0

A tile counts as idle in STATUS when the tile reports ``idle`` and its command queue in the top is empty. The tile's ``idle`` is registered, lags by one cycle and does not cover BIST. A job counts as finished once its record is queued, so a tile can read idle while its index reader still reads the rest of that job's block, and BIST can start then. Those reads affect no later command and no BIST result. The ingress counts as idle when it holds no flit, even while a packet still expects payload. When a new error and a write that clears it meet in one cycle, the error is kept. DROPPED is cleared only by a core reset.

Bits that are not listed, and other addresses, read as zero, and other addresses ignore writes. Macros are numbered 0 to 3 (weight banks 0 to 3), 4 and 5 (activation staging, bits 63:0 and 127:64), and 6 + 4t + k for macro k of tile t.

Memory BIST runs March C- on every macro (write 0 up; read 0 write 1 up; read 1 write 0 up; read 0 write 1 down; read 1 write 0 down; read 0 down), with all-zero and all-one words. It destroys the contents of all 22 macros. BIST done is set once every macro has finished, 2,560 to 3,000 cycles of ``clk`` after the rise of ``reg_req`` for the BIST_CTRL write when the cluster is idle. From the write to BIST_CTRL until the results are stored, STATUS bit 8 and BIST_CTRL bit 0 read 1, and the ingress takes no flit after the first rising edge of ``clk`` that follows the write. Flits already taken in are processed first, and BIST begins once every tile is idle, every command queue is empty and the egress has been quiet for four cycles. The results are cleared at the start and stored together at the end, so every macro's done bit equals STATUS bit 9. BIST changes no index buffer state and keeps the alternation of the buffers, but a buffer that was full holds zeros afterwards, and a job that is still reading its block when BIST starts can free its buffer during BIST. A write packet left open when BIST starts goes on with its next payload flit afterwards, and the words it wrote before BIST are lost.

Resets
------

Each reset is synchronized into both clock domains, on assertion and on release, by two flip-flops. Port gating and the logic of a domain are reset from the same registered signal. A reset must be held low for at least 20 ns, four ``reg_clk`` periods, so that both domains see it.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - All ``clk`` logic, the tiles and the register values return to their reset state. ``noc_in_ready`` and ``res_out_valid`` are low from the third rising edge of ``clk`` after ``rst_n`` falls, and the first flit on either port can be taken at the third rising edge of ``clk`` after ``rst_n`` rises, at the earliest. A packet in flight is lost, a record not yet sent is lost, and the ingress drops payload flits until the next head flit. SRAM contents are kept but are not guaranteed. In the ``reg_clk`` domain ``reg_ack`` is low from the third rising edge of ``reg_clk`` after ``rst_n`` falls and ``reg_rdata`` is zero from the fourth, as for ``reg_rst_n``, and ``reg_ack`` stays low while the core is in reset, so a register access waits and completes after the reset.
   * - ``reg_rst_n`` alone
     - The ``reg_clk`` logic returns to reset, ``reg_ack`` is low from the third rising edge of ``reg_clk`` after the fall, and ``reg_rdata`` is zero from the fourth. The core abandons an access in progress and does not start another while the register reset lasts. NoC and result traffic go on.

Up to two transfers can complete in the two edges after a reset pin falls, because the pin is synchronized. Such a transfer belongs to the traffic that the reset cuts. Once a domain is out of reset, a transfer offered in the first cycle completes as soon as the port's ready or acknowledge allows it.
