Cluster clock tree
==================

The cluster (RTL of commit 7b45d06) was placed on the routed tile's views and given its tree by its own hooks: flow/mxu_cluster/pre_cts.tcl and flow/mxu_cluster/post_cts.tcl around the stock tree builder.

Structure
---------

The clock port's trunk ends at a root buffer at the centre of the spine (202.0, 172.0 um), clear of the activation SRAM pair. The tree builder builds the register tree from there. The four tiles' clock pins and the six staging SRAMs' clock pins are held off the net while it does so.

After the tree, a branch from the end of the trunk drives the four tile pins, one buffer a tile halfway to its pin. Each tile's registers run 291.8 ps behind its pin at SS (the mean register arrival that the tile's view step writes), so the tile pins must be reached that much ahead of the top's registers. A loop times the mean arrival at the top's registers against that at the tile pins plus the tile's latency, and puts a BUFx4f after the spine root or after the tile root until the two are within 15 ps::

   post_cts: 0 delay cells, registers 693.5 ps, tile pins 314.3 ps, tile registers -89.0 ps from the top's
   post_cts: 1 delay cells, registers 693.5 ps, tile pins 373.7 ps, tile registers -29.6 ps from the top's
   post_cts: 2 delay cells, registers 693.5 ps, tile pins 391.3 ps, tile registers -12.0 ps from the top's

Each staging SRAM is clocked by a buffer of its own beside its clock pin, fed from the input of the nearest register leaf. The first try hung them on the leaf itself, up to 72 um away, and the write data of the west banks then missed hold by 40 ps.

First tries
-----------

With the tiles as sinks of the stock tree, the builder put 179 delay buffers in one chain to balance them against the registers. With the tiles held off but a delay cell of the HB4 kind, one cell added 162 ps of delay with a 212 ps slew. Both were dropped.

The tree builder treats the 51 clock gates as macros, builds them a branch of their own and delays the register branch to meet the gated branches (a chain of 15 BUFx12f before the register root). A clock gate therefore sees its clock some 400 ps before the registers that launch its enable. Two enables missed setup for that reason and were changed in the RTL: the egress output register now loads through an enable (it took res_out_ready from the port), and the BIST result register's gate takes the tiles' done flags through a register.

Timing after the tree
---------------------

The tree that stands was built on the views of the tile after its ECO. The flow's repair after the tree, with the 15 ps setup margin of the cluster's configuration, ended at +1.6 ps of setup (four endpoints inside the margin), and hold at -25.4 ps on u_egress.out_data[99], where the repair stopped (RSZ-0064) after 102 hold buffers::

   final | 1 | 164 | 5 | 2 | 8 | +0.0% | 1.630 | 0.0 | 0.0 | 4 | u_egress.g_queue[0].u_queue.read_pointer[2]/D
   final | 111 | 102 | 0 | +0.4% | -25.360 | -32.559 | u_egress.out_data[99]/D

The hold miss comes from the tree: at FF the register that launches it (an egress queue entry behind its clock gate) sees the clock at 364 ps, and u_egress.out_data[99] at 483 ps, a skew of 119 ps that the builder's balancing chain, sized at SS, leaves at the fast corner.

The top's register tree is long: 693.5 ps at SS from the clock port, of which about 215 ps is the trunk from the west edge to the spine and about 260 ps the builder's balancing chain. 

Hold mending after the repair
-----------------------------

The repair stops (RSZ-0064) with endpoints short of its 10 ps hold margin, among them u_egress.out_data[99]. Its D pin has little setup slack to give, since the same pin takes res_out_ready from the port. Since commit 157ecc2 the cluster's tree hook gives each such endpoint a delay cell ahead of the input nearest the endpoint whose own setup slack at SS can pay for it (140 ps for an HB4xp67, 75 ps for an HB2xp67), placed beside that pin, and repeats until none is left. The first try placed the cell at the instance's origin, which on a staging SRAM lies up to 84 um from its pin, and a scratch session read -111.7 ps of setup through one such cell; the cells now stand beside the pin.

On the tree that the route was built on (cluster-cts-2, the same views and RTL)::

   final |     111 |     102 |            0 |    +0.4% | -25.360 | -32.559 | u_egress.out_data[99]$_DFFE_PP_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   post_cts: hold round 0, 10 endpoints within 10 ps, 10 delay cells, hold now 9.7 ps, setup -0.8 ps
   post_cts: hold round 1, 3 endpoints within 10 ps, 3 delay cells, hold now 10.0 ps, setup -0.8 ps

The setup figure here is the tree stage's own estimate; the repair after global route brought it to +16.5 ps (runs/cluster_route.rst).


Three attempts at a designed tree
---------------------------------

The open clock items of run cluster-signoff-2 (port registers 86 ps from the mean at SS, clock-pin slew 178 ps at TT) come from the builder's handling of the 51 clock gates. Three designs of the gated branches were built on the new floorplan (M7 at 12.657 um, M8 and M9 at 7.2 um, west pins 0.024 um tall) and the routed tile's new views, each with the gates first placed at the centroid of their registers and the builder run without insertion delay, so that no balancing chain delays the free registers. Figures are the tree step's own, on placement parasitics. The hook of each attempt was kept outside the repository.

.. list-table::
   :header-rows: 1

   * - attempt
     - gated branches
     - clock-pin slew
     - port registers over 44 ps
     - hold cells at the tree
     - outcome
   * - 1. gates moved up the tree or given delay cells; far loads of slow leaves behind new buffers
     - within 14.7 ps of the free mean
     - 54.4 ps (SS)
     - not read
     - 3,574 (4,045 endpoints)
     - the far-load buffers put a stage between neighbouring registers on a chain
   * - 2. as 1, with every load of a slow leaf behind the new buffers
     - within 14.7 ps
     - 54.5 ps (SS)
     - 4 at SS (+65 ps, ingress control), 55 at FF (+46 to +48 ps, egress output register)
     - 94
     - at global route the hold repair met -139.8 ps at u_egress.out_data[80] over 6,056 endpoints (30 ps margin) and was stopped after 2,179 buffers with the worst unchanged (-131.7 ps)
   * - 3. each gate fed by a buffer of its own beside the root; deep branches fed from the trunk
     - 125 ps late from the root; from the trunk 47 ps late, then 235 ps early
     - not read
     - not read
     - not reached
     - the trunk feeds slowed the trunk, the free mean rose from 470 to 555 ps and, with 14 delay cells to meet the tiles, to 788 ps; stopped

Attempt 2 came closest. Its cause of failure was read from the tree: a gate moved up the tree hangs up to 124 um of wire on a high-level net (clkbuf_0_clk_spine carried 20 loads, four of them egress gates 124 um away), so the free registers below that net move with the gates' wiring, and global-route parasitics moved them further than the placement estimate. A tree that keeps gate feeds off the free tree and still reaches the deep BIST result branch (198 registers spread over the spine, 190 um of average sink wire) needs its own trunk with early taps, which was not built in this run.

The route therefore keeps the builder's own tree with insertion delay, as in run cluster-cts-2, now with the gates at their registers' centroids, and the clock items stay open with their figures.


Cause of the clock-pin slew: leaf buffers far from their registers
------------------------------------------------------------------

Read on the tree database of run cluster-cts-6 (the build from a clean checkout, commit 36c96d7; the same tree as cluster-cts-5), in scratch sessions with the flow's two corners loaded and placement parasitics, so slews are the slow corner's estimates, not sign-off's typical-corner figures on the routed SPEF.

`scripts/clock_leaf_distance.tcl` measures, for each of the 376 leaf nets of the tree, the distance from its driver to the centroid of its sinks. 55 drivers stand more than 30 um from their sinks, nearly all on the gated trees of the BIST result register (`u_bist.u_result`, 198 registers), the egress queue entries and the register port. The worst leaf nets by register clock-pin slew are the ones whose driver is far, not the ones whose registers are spread::

   FAR  135.2 um clknet_4_15__leaf_u_bist.u_result.gated_clk  driver (282.6 130.9) sinks' centroid (358.4 190.4) 11 sinks
   FAR  121.6 um clknet_4_9__leaf_u_bist.u_result.gated_clk   driver (269.4 126.4) sinks' centroid (157.4 135.9) 12 sinks
   FAR  118.8 um clknet_4_14__leaf_u_bist.u_result.gated_clk  driver (282.6 132.8) sinks' centroid (350.3 183.9) 9 sinks
   LEAVES 376 leaf nets, 55 with the driver more than 30 um from its sinks' centroid

The first of these has its 11 registers within 6.1 x 4.6 um and reads 190.6 ps of slew at u_bist.u_result.q[158]/CLK; the second holds u_bist.u_result.q[196], the pin that sign-off named worst in run cluster-signoff-4 (174.3 ps at TT). Many of the far drivers share x = 282.6 um or x = 80.1 um, as if the legalizer had moved tree points that fell on a macro to its edge; what stands at those two lines was not read.

Trial (`scripts/clock_leaf_move_trial.tcl`, not part of the flow): each leaf buffer more than 20 um from its sinks' centroid is moved onto it and legalized, and the slews and arrivals are measured again with the same parasitics:

.. list-table::
   :header-rows: 1

   * - on cluster-cts-6, slow corner, placement parasitics
     - as built
     - 61 leaf buffers moved
   * - worst register clock-pin slew
     - 190.6 ps
     - 124.5 ps
   * - register clock pins over 60 ps
     - 266
     - 41
   * - mean register arrival
     - 601.5 ps
     - 601.5 ps
   * - worst of a sample of port-path registers (register port request, egress output, ingress) from the mean
     - 94.9 ps
     - 52.6 ps

Moving the leaves puts the long wire on the net above them (a level-3 net of the BIST result tree then reads 268 ps at a leaf buffer's input), and two variants that also moved each branch buffer to the centroid of its loads gave no better register slew (124.5 and 169.1 ps). The same move was then run inside the flow's tree step (run cluster-cts-7): in a separate clone of commit c939899 on a copy of the clean build, with these lines added to flow/mxu_cluster/post_cts.tcl after the latency file is sourced, and `make cluster-cts`::

   # each leaf buffer of the tree stands at the centroid of its loads; the
   # builder's tree left some up to 135 um from the registers they clock
   set moved_leaves 0
   foreach net [$block getNets] {
     if {[$net getSigType] ne "CLOCK" || ![string match *leaf* [$net getName]]} { continue }
     set driver ""; set sx 0.0; set sy 0.0; set n 0
     foreach it [$net getITerms] {
       if {[$it isOutputSignal]} { set driver [$it getInst]; continue }
       set b [[$it getInst] getBBox]
       set sx [expr {$sx + ([$b xMin] + [$b xMax]) / 2.0}]
       set sy [expr {$sy + ([$b yMin] + [$b yMax]) / 2.0}]
       incr n
     }
     if {$driver eq "" || $n == 0 || ![string match BUF* [[$driver getMaster] getName]]} { continue }
     set b [$driver getBBox]
     if {abs([$b xMin] - $sx / $n) + abs([$b yMin] - $sy / $n) > 20 * $dbu} {
       $driver setLocation [expr {int($sx / $n)}] [expr {int($sy / $n)}]
       $driver setPlacementStatus PLACED
       incr moved_leaves
     }
   }
   detailed_placement
   puts "post_cts: $moved_leaves leaf buffers moved to the centroids of their loads"

Its log and the trial script's measurement on its database, against the committed flow's tree (cluster-cts-6)::

   post_cts: 61 leaf buffers moved to the centroids of their loads
   post_cts: 0 delay cells, registers 579.0 ps, tile pins 314.7 ps, tile registers -1.7 ps from the top's

.. list-table::
   :header-rows: 1

   * - tree step
     - cluster-cts-6 (committed flow)
     - cluster-cts-7 (leaves moved)
   * - setup after the flow's repair (its own figure, 15 ps margin)
     - -4.1 ps
     - -1.9 ps
   * - hold buffers (10 ps margin met)
     - 3,343 (3,781 endpoints)
     - 3,398 (3,886 endpoints)
   * - worst register clock-pin slew (slow corner, placement parasitics)
     - 190.6 ps
     - 124.5 ps
   * - register clock pins over 60 ps
     - 266
     - 41
   * - tile registers from the top's mean
     - -0.5 ps
     - -1.7 ps

The move was not routed, not extracted and not signed off, and it is not in the flow: the 41 pins left over 60 ps (slow corner) would still miss the typical-corner limit unless the route improves them, and its global route (about 1 h 40 min on this machine) did not fit in the session. The clocks row stays open with the figures of cluster-signoff-4. What it gives the next tree: place each leaf buffer of a gated tree at its registers and rebuild the branch above it with buffers on the way, then judge the clock-pin slew at global route.

A fourth tree: the register trees built again below the builder
---------------------------------------------------------------

The leaf buffers far from their registers, read above, stand where the builder's H-tree points fell on a staging SRAM (banks at x = 84.0 to 117.4 um and 286.5 to 319.9 um, activation pair at 185.2 to 218.7 um, all in the spine): the legalizer moved them to the SRAM's west edge, which is where the lines at x = 80.1 and 282.6 um come from. The H-tree also pairs sinks by grid point rather than by place: on cluster-cts-6, the leaf clknet_4_9 of the BIST result tree hangs in the east half of the tree with its 12 registers at x = 154 to 158 um. Moving only the leaves (cluster-cts-7) put the long wires one level up. The tree step now builds these trees itself (`flow/mxu_cluster/clock_trees.tcl`, called first in `flow/mxu_cluster/post_cts.tcl`):

#. Selection. Every gated tree whose registers see more than 45 ps of slew (slow corner, placement parasitics, the flow's clock-wire setting of M5): the BIST result register, the eight egress queue entries of ports 1 and 2, the scratch register and the two register-port registers, 12 trees; and the free register tree below the builder's register root (`clk_spine_regs`, 668 registers).
#. Topology. The registers of a tree are halved along the longer side of their box, at the cut (within the middle half of the count) where the larger half's span is least, and every group is halved the same number of times, the smallest number at which every leaf drives at most 14 registers within 25 um (half-perimeter), plus one at most for the span. Every register of a tree thus sees the same number of BUFx12f.
#. Placement. Each leaf buffer stands at its registers' centroid, each buffer above it midway between its two halves, and the gate (or the builder's register root) beside the top buffer.
#. Leaf nets of the builder's remaining trees whose registers still see more than 45 ps are split into groups of at most 25 um, each fed in parallel from the leaf buffer's input, so that no register gains a level (the four leaf nets of the NoC ingress registers).
#. Balance. The builder's 67 balancing buffers (`delaybuf_*`, nine of them in series ahead of the free registers) are taken out. The target is the latest tree's mean register arrival as rebuilt, held fixed. In rounds, each tree whose mean arrival is more than 8 ps (about half a BUFx4f at SS) ahead of the target gets one BUFx4f in front of its gate, or in front of the free root, until none is.

The same step then builds the tiles' branch, the SRAM buffers, runs the flow's repair and mends hold, as before.

The first version (run cluster-cts-8) kept the builder's balancing buffers and balanced the gated trees against the free tree; the free registers then reached their mean 70 ps later than on cluster-cts-6, 122 BUFx4f were added in front of gates, and setup after the flow's repair read -17.2 ps. Taking the builder's buffers out and balancing every tree against the latest one (run cluster-cts-9, 283 BUFx4f) keeps the mean arrival where it was. Figures below are read on each run's tree database in a scratch session with the flow's corners and wire settings (`set_wire_rc -clock -layer M5`, placement parasitics): slews and arrivals are slow-corner estimates, the fast-corner figure is the earliest arrival, and the port registers are those reached from or reaching a port other than the clocks, scan and test ports through logic alone (720 of the clock `clk`; sign-off counts 684 by its own rule). None of this is sign-off's figure.

.. list-table::
   :header-rows: 1

   * - tree step
     - cluster-cts-6 (builder's tree)
     - cluster-cts-9 (rebuilt trees)
   * - worst register clock-pin slew
     - 190.6 ps
     - 26.9 ps
   * - register clock pins over 60 ps
     - 264
     - 0
   * - mean register arrival, SS
     - 578.6 ps
     - 580.7 ps
   * - register arrivals about the mean, SS
     - -57.3 to +56.0 ps
     - -13.3 to +40.5 ps
   * - worst port register from the mean, SS
     - 44.9 ps (u_regport.u_request.q[8])
     - 28.6 ps (u_egress.out_data[70])
   * - worst port register from the mean, FF
     - 38.5 ps
     - 21.0 ps
   * - setup after the flow's repair (its own figure)
     - -4.2 ps
     - -9.1 ps (res_out_ready to u_egress.sending)
   * - hold after repair and mending
     - +9.7 ps, 3,343 hold buffers
     - +9.8 ps, 3,587 hold buffers
   * - tree step's run time
     - 8 min 47 s
     - 7 min 13 s

The clock-pin slew and port skew estimates now lie well inside the limits (60 ps at TT, 44.4 ps), where the builder's tree missed both. The hold buffers did not fall with the skew: 244 more were placed, and why was not read. Setup lost 5 ps on the NoC result handshake into u_egress.sending, whose -max input budget counts from the mean arrival; this is left to the repair after global route.

Global route of the rebuilt trees (run cluster-grt-11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow of commit 7f81e26 routed the tree of cluster-cts-9 globally in 1 h 39 min (`make cluster-global-route`): no overflow (M6 26.9%, M7 4.2% use), the repair's own setup figure +16.1 ps (15 ps margin met), and hold +4.5 ps on u_ingress.u_skid.q[18] against its 25 ps margin (RSZ-0064; the hold repair took 74 min and took the database from 3,587 to 8,974 cells named hold*, though it reported 12). Its database, read in a scratch session with global-route parasitics (slow-corner estimates, not sign-off's)::

   M ALL 5214 registers mean 573.8 ps worst slew 29.7 ps, 0 pins over 60 ps
   M PORTSKEW 720 clk port registers, worst +51.7 ps (u_egress.out_data\[70\]$_DFFE_PP_), 183 beyond 30 ps
   M PORTSKEW_FAST mean 315.2 worst +38.7 ps (u_egress.out_data\[70\]$_DFFE_PP_)

The slew stays well inside the limit, but the port registers of the egress output, on the free tree's east end, read 51.7 ps late at SS, over the 44.4 ps limit. The free tree's leaves then spread from 556.3 to 629.2 ps of mean arrival. The latest lie beside staging bank 3, and the path to them detours: a buffer whose midpoint fell on bank 3 (x = 303.2 to 319.9 um) was legalized to the bank's top edge at (302.4, 191.7) um, between its parent at (322.9, 182.0) and its child at (324.0, 180.4)::

   TRACE clkbuf_gt_regs_714  (324.0 180.4) out arrival 586.9
   TRACE clkbuf_gt_regs_706  (302.4 191.7) out arrival 558.9
   TRACE clkbuf_gt_regs_705  (322.9 182.0) out arrival 528.6

The tree step balanced whole trees but not the leaves within one, and the placement estimate (M5 clock wires, no detours) did not show that spread.

Leaves balanced and macros avoided (run cluster-cts-10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two changes to `flow/mxu_cluster/clock_trees.tcl` answer the two causes read on cluster-grt-11: a tree buffer whose midpoint falls on a macro (or within 2 um of one) stands at the nearer half's buffer instead of being legalized to the macro's edge (14 buffers), and within each rebuilt tree every leaf whose registers' mean arrival is more than 8 ps ahead of the tree's mean gets a BUFx4f in front of its buffer, in rounds (97 buffers in five rounds), before the trees are balanced against each other (297 BUFx4f). The tree step ran in a separate build from the same placement (`make cluster-global-route` in a clone of this commit's flow, 14 min 42 s beside the detailed route of cluster-grt-11). The same scratch measurement as above, on its tree database::

   SLACK setup -12.7 hold 9.8
   M ALL 5214 registers mean 588.5 ps worst slew 26.9 ps, 0 pins over 60 ps
   M PORTSKEW 720 clk port registers, worst +11.5 ps (u_egress.out_data\[69\]$_DFFE_PP_), 0 beyond 30 ps
   M PORTSKEW_FAST mean 329.5 worst -11.3 ps (u_ingress.u_buffer.q\[63\]$_DFF_P_)

Register arrivals lie within -9.3 to +20.9 ps of the mean (cluster-cts-9: -13.3 to +40.5), the flow placed 3,346 hold buffers (cluster-cts-9: 3,587; cluster-cts-6: 3,343), and the repair's own setup figure is -16.3 ps, on the same path into u_egress.sending that the repair after global route brought from -9.1 to +16.1 ps on cluster-grt-11. Its global route was running when this was written; cluster-grt-11 showed that the tree's estimate can be 23 ps better than the global route's, so the tree is judged there.

Its global route (run cluster-grt-12, 1 h 25 min, no overflow) ended with the repair's own setup at +3.4 ps (short of its 15 ps margin, on u_egress.sending) and hold at -1.8 ps on u_regport.u_request.q[1]/SI; the database went from 3,346 to 8,099 cells named hold* (the repair reported 14). The same scratch measurement on global-route parasitics::

   M ALL 5214 registers mean 578.8 ps worst slew 29.9 ps, 0 pins over 60 ps
   M PORTSKEW 720 clk port registers, worst +23.2 ps (u_regport.u_request.q\[3\]$_DFF_P_), 0 beyond 30 ps
   M PORTSKEW_FAST mean 318.3 worst +20.1 ps (u_egress.out_data\[91\]$_DFFE_PP_)

These are estimates inside both clock limits (60 ps, 44.4 ps), not sign-off's figures; detailed route, ECO and sign-off of this tree were not run.

Where the hold buffers stand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Halving the register skew left the hold buffers at about 3,300 (above). `scripts/hold_buffer_links.tcl`, a report, walks back from every scan register's SI input through the hold cells to the launching register, and counts the pins that each hold chain finally feeds. Read on the tree database of cluster-cts-10 (in openroad after read_db)::

   hold_buffer_links: 3346 hold cells; 5202 scan inputs, 9 fed from a port or logic
   hold_buffer_links: launch and capture on one clock net: 0 links with hold cells (0 cells), 1014 without
   hold_buffer_links: launch and capture on two clock nets: 3011 links with hold cells (3013 cells), 1168 without
   hold_buffer_links: hold chains ending on logic: 645
   hold_buffer_links: hold chains ending on register SI: 3015

Nine hold cells in ten sit on shift paths, one each on a link from a register to the next on a chain. No link inside one leaf carries one; 3,011 of the 4,179 links between two leaves do. A shift path has no logic, so its hold slack is the launch's clock-to-output less the SI hold time and the 10 ps margin, plus the launch leaf's arrival less the capture leaf's: at FF a few picoseconds of skew between two leaves uses it up, whichever tree the leaves belong to. The chains are stitched by place after global placement (`flow/scan_stitch.tcl`), before any leaf exists, so four links in five run between two leaves, however well the tree is balanced. That is why the hold buffers did not follow the skew.

Scan chains ordered by clock leaf (trial runs cluster-cts-11 and cluster-grt-13)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If links inside one leaf need no hold cell, chains ordered by leaf should need few. `scripts/scan_reorder_trial.tcl` orders each of the level's five chains, once the tree is built and before hold is repaired: a chain keeps its registers, ports and length, and its registers are grouped by the net that clocks them, the groups in the order in which the chain first reached them. It was sourced in `flow/mxu_cluster/post_cts.tcl` just before `flow/post_cts.tcl`, in a clone of the flow of commit bfd03e8 with its own build from the same placement (`make cluster-cts NUM_CORES=1`, 21 min 21 s; then `make cluster-global-route NUM_CORES=1`, 2 h 23 min, beside the detailed route of cluster-grt-12). The tree step was unchanged and gave the same tree (registers 588.4 ps, tile registers -11.2 ps from the top's). The tree stage's log::

   scan_reorder: chain 0, 1292 registers on 201 clock nets
   scan_reorder: chain 1, 1292 registers on 210 clock nets
   scan_reorder: chain 2, 1292 registers on 219 clock nets
   scan_reorder: chain 3, 1293 registers on 211 clock nets
   scan_reorder: chain 4, 33 registers on 4 clock nets
   scan_reorder: 5 chains, 5197 links, 4183 between clock nets before and 840 after

and `scripts/hold_buffer_links.tcl` on its tree database::

   hold_buffer_links: 1051 hold cells; 5202 scan inputs, 5 fed from a port or logic
   hold_buffer_links: launch and capture on one clock net: 0 links with hold cells (0 cells), 4357 without
   hold_buffer_links: launch and capture on two clock nets: 545 links with hold cells (546 cells), 295 without

After the tree, the hold cells fell from 3,346 to 1,051 at the same setup (the repair's own figure -16.3 ps in both). The global route told another story. Counted in each database (instances named hold*), the repair after global route, at its 25 ps hold margin (30 ps more on the NoC inputs), added 4,753 hold cells to the flow's tree of cluster-cts-10 (run cluster-grt-12: 8,099 after global route) and 6,886 to the trial's (cluster-grt-13: 7,937)::

   cluster-grt-12  launch and capture on one clock net: 774 links with hold cells (801 cells), 238 without
                   launch and capture on two clock nets: 3904 links with hold cells (4672 cells), 261 without
   cluster-grt-13  launch and capture on one clock net: 3420 links with hold cells (3494 cells), 932 without
                   launch and capture on two clock nets: 754 links with hold cells (858 cells), 77 without

At a 25 ps margin a shift link needs a cell even inside one leaf, so the number of hold cells is set by the margin of the repair after global route, not by the order of the chains or by the tree's skew. The trial ended global route with no overflow, setup +8.1 ps and hold +11.0 ps by the repair's own figures (cluster-grt-12: +3.4 and -1.8 ps), but only 2% fewer hold cells, and it was not routed further; the flow does not use it. That margin covers the shift of up to 30 ps in hold between the global route's repair and sign-off's extraction; what makes that shift was not read, and it is where the hold cells would next be cut.

The repair's own message misstates what it placed: it printed "Inserted 14 hold buffers" (RSZ-0032) in cluster-grt-12 and "Inserted 34" in cluster-grt-13, where the databases gained 4,753 and 6,886 cells named hold*; on cluster-grt-11 it printed 12 where the database went from 3,587 to 8,974. Hold-cell counts in these records are therefore read from the databases.

Route, ECO and sign-off of the leaf-balanced tree (runs cluster-drt-4 to cluster-eco-7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global route of cluster-grt-12 (flow of commit bfd03e8, in its own build) went on through the flow's later stages:

- cluster-drt-4, `make cluster-route` (14 threads): 1 h 20 min 25 s, 12,252 markers after the first pass and none after the seventh stubborn-tiles pass, 563.2 mm of wire. The flow's final report read setup -19.2 ps.
- cluster-eco-5, `make cluster-eco`: 1 h 40 min. The ECO's own lines::

     eco: before, setup -19.2 ps, hold 2.8 ps
     eco: round 0, 47 endpoints within 5 ps, 29 cells to LVT, setup now 5.8 ps
     eco: hold after repair, slow 24.7 ps, fast 9.2 ps (parasitics of new nets estimated)
     eco: 6 hold cells added, 6 cells placed, 12 nets rerouted
     eco: every signal wire destroyed (36102 nets), the level is routed again from its guides
     eco: detailed route ends with 0 violations

  The flow's final report on the result read setup -0.76 ps.
- cluster-signoff-5, `signoff run signoff/mxu_cluster.toml -j 14` on that hand-off, stopped by hand after 20 of its checks once the slack check had failed: 19 passed, among them `clocks` (16 of 16 items; its only failing item was the stale pending row, "nothing fails under the pending row mxu_cluster:clocks: remove the row"), `electrical`, `gatesim`, `power` and `routing` (6 of 6). `slack` failed on one endpoint of 11,871::

     fail setup/func/SS: -0.000759 ns (at least 0), u_ingress.bank0[0]$_DFFE_PP_/QN to u_staging.g_bank[0].u_bank.u_macro/wd_in[24]

  Routing every wire again after the hold cells cost the 6.5 ps by which the ECO's session had met its 5 ps margin.
- cluster-eco-6: a new step after the ECO's route, `flow/eco_setup.tcl` (commit a127823), extracted the routed level and moved each RVT cell on a path within 5 ps to LVT: "routed level, setup -0.8 ps", "round 0, 2 endpoints within 5 ps, 16 cells to LVT, setup now 8.6 ps"; the flow's final report then read +8.63 ps. That session also wrote the database it had extracted.
- cluster-signoff-6, the whole run again on that hand-off with both pending rows taken out, stopped by hand after 26 checks: `slack` (36 of 36) and `clocks` (16 of 16) passed, with `ir`, `electrical`, `gatesim`, `power` and the rest, but `routing` failed with some 28,000 markers (Min_Area 20,061 on M2, 1,740 on M3 and 1,968 on M4; Corner_Spacing 479 on M2, 2,650 on M3, 933 on M4, 145 on M5 and 1 on M6; 21 of end-of-line and metal spacing) and `lvs` with "8 wires, vias or pins of the database are missing from the GDS", all on M2. The same level had passed the routing check in cluster-signoff-5, and the swap of 16 cells to cells of the same footprint cannot place so many markers, so the database written after extraction in the same session is taken as the cause; what the extraction changed in it was not read. The step now extracts in a session of its own that writes no database (`flow/eco_extract.tcl`, commit 1c6dd91), and `flow/eco_setup.tcl` reads that SPEF.
- cluster-eco-7: the ECO from the routed database of cluster-drt-4 again (the same 29 swaps, 6 hold cells and route as cluster-eco-5), then the two-session step: "routed level, setup -0.8 ps", "16 cells to LVT, setup now 8.6 ps", hold 9.5 ps; the flow's final report read +8.63 ps.
- cluster-signoff-8, `signoff run signoff/mxu_cluster.toml -j 14 --record` on that hand-off (35 min): SIGNOFF PASS, 29 checks passed. Setup +8.6 ps (SS), +124.2 (TT), +183.0 (FF); hold +9.5 ps (FF), +19.3 (TT), +24.7 (SS); port skew 29.3 ps at SS against 44.4; clock-pin slew 25.2 ps at TT against 60; insertion 504.5 ps at SS; no router marker; DRC clean on the 246 judged windows; LVS (traced) passed; IR drop 1.40% at 192.7 mW; 34,689 placed cells. Its figures are recorded in runs/signoff.csv. The project's checks on the same hand-off: scan shift, the four-state check, fill latency, SLVT share, utilization, channel width, both pin checks, `scripts/dft_report.py`, the accumulate loop and the IR maps (sums 2.18% and 2.21% against 3%) passed; flat timing failed with the same -19.1 ps as below.

The project's checks (build/checks), SLVT share, utilization, channel width, both pin checks, `scripts/dft_report.py` and the accumulate loop on the hand-off of cluster-eco-5 and the others on that of cluster-eco-6, which differs from it by the 16 swaps: scan shift through all 21 chains, the four-state reset check, the fill-latency probe, SLVT share, utilization, channel width, both pin checks, `scripts/dft_report.py` and the accumulate loop passed (12 checks); the IR maps were not run, since they read a finished sign-off run's voltage files; flat timing failed in `func` at SS::

   flat setup WNS func slow: -19.1 ps (limit 0) FAIL
        -19.1 ps  u_core_reset.u_sync.second_stage$_DFF_P_/QN -> u_tile3/tile_rst_n$_DFF_P_/D

The path runs from the top's core reset synchronizer (clock arrival 547.2 ps) through 412 ps of buffers across the top to tile 3, into the tile's reset register behind two of the tile's own hold cells (172.4 and 105.2 ps), captured at 461.6 ps; the tile's timing view gave the same path more than the ECO's 5 ps margin, so neither ECO step touched it. Everything else in flat timing passed: hold +2.9 ps at FF and +14.2 ps at SS in both modes, setup +182.1 ps in `func` at FF and +531.0 ps in `shift` at SS. What makes the view read this path more than 24 ps better than flat timing was not read.

The BIST result bank's tree (cluster-cts-15 to cluster-cts-17)
--------------------------------------------------------------

On the committed tile views and the flow of commit 11450ad, the tree step of cluster-cts-15 balanced every tree to the latest one, which was the BIST result bank's, 112 ps after the other trees' mean::

   clock_trees: tree below u_bist.u_result.gated_clk rebuilt, 198 registers under 6 levels of buffers
   clock_trees: round 0, target 632.0 ps, all at 520.4 ps; 51 trees up to 192.0 ps early get a delay
   clock_trees: 389 delay buffers ahead of gates and the free root

A count of the delay buffers in front of each gate found none in front of ``u_bist.u_result.u_gate.u_icg`` and 3 to 11 in front of every other gate. The bank's 198 registers take the fail flags and rows of every tile and staging macro, so placement spreads them over x 146 to 365 um and y 104 to 193 um (308 um of half-perimeter, where no other gated register group passes 163 um), and one tree over them is deep and long. The same bank held the worst hold and setup paths of the previous run (cluster-grt-18 and cluster-drt-7, runs/flow_time.rst).

``flow/mxu_cluster/pre_cts.tcl`` now clones a clock gate whose registers span more than 200 um, one clone with the same clock, enable and test pins for each part of its registers halved down to 120 um, before the builder runs (cluster-cts-16). The bank got three parts. In a scratch session on that tree (flow's clock wire setting, placement parasitics) the bank's registers sat at 563.7 to 591.2 ps at SS, mean 568.6, and the ``tile_done`` registers that launch into it at 571.6, and hold into the bank met the repair's 25 ps at FF. With the platform's default clock wire resistance the same session read hold -43.3 ps at FF into ``u_bist.u_result.q[153]`` from tile 3: the third clone stands 150 um from the builder's buffer whose leaf it had been split from, and that one wire took 156 ps at FF. A wire's delay does not shrink at FF as the tiles' buffered branches do, so a tree balanced at SS on such a wire runs late at FF. ``flow/mxu_cluster/clock_trees.tcl`` therefore feeds a clock sink more than 50 um from its buffer, where it is the net's only sink or a split group's buffer, through BUFx12f repeaters (four in cluster-cts-17).

.. list-table::
   :header-rows: 1

   * - run
     - tree target (SS)
     - delay buffers ahead of gates
     - hold endpoints after the tree
     - global route: setup, hold (repair's own figures)
   * - cluster-cts-15 (no change)
     - 632.0 ps
     - 389
     - 7,139
     - not run (cluster-grt-18 on the earlier views: -45.2 ps, -75.2 ps)
   * - cluster-cts-16 (clones)
     - 560.7 ps
     - 235
     - 6,515
     - -9.8 ps, +15.3 ps (cluster-grt-19)
   * - cluster-cts-17 (clones and repeaters)
     - 559.7 ps
     - 246
     - 6,433
     - +20.8 ps, +1.5 ps (cluster-grt-20)

Both global routes ended without overflow, in 35 and 29 minutes against 72 for cluster-grt-18. The setup figures are the repair's own at its 15 ps margin and the hold figures at its 25 ps margin. Whether the repeaters or the repair's own path through its endpoints made most of the difference in setup between the two routes was not read; cluster-grt-20 went on to detailed route.
