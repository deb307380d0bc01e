run,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
tile-place-1,mxu_tile,placed (3_place),-255,-30279,-4 (before hold repair),placer congestion 1.27,not routed,10113,RTL of 10:27; repair_design only; 42.9k cells
tile-place-2,mxu_tile,placed (3_place),-4.7,-11.3,-3 (before hold repair),placer congestion 1.32,not routed,10588,RTL of 10:57; repair_timing at placement
tile-place-3,mxu_tile,placed (3_place),0.1,0,-7 (before hold repair),placer congestion 1.28,not routed,10841,RTL of 11:50; 7619 flops in 4 stitched chains
tile-cts-1,mxu_tile,clock tree (4_cts),-6.7,-6.7,+9.9 (fast),placer congestion 1.28,not routed,11132,same netlist; 6400 hold buffers; one clock-gate enable fails
tile-place-4,mxu_tile,placed (3_place),-2.3,-2.3,-4 (before hold repair),placer congestion 1.17,not routed,9759,RTL of 12:25; 39.1k cells; 6440 flops in 4 stitched chains
cluster-place-1,mxu_cluster,placed (3_place),-115,-452,+2.2 (before hold repair),no routability mode,not routed,3754 (own cells),tile views from the tile's clock tree; east tiles' scan outputs fail in func
cluster-place-2,mxu_cluster,placed (3_place),-10.7,-14.2,+2.7 (before hold repair),no routability mode,not routed,3752 (own cells),scan outputs on an 11-cycle multicycle path in func; five chains stitched
tile-cts-2,mxu_tile,clock tree (4_cts),0.0,0.0,-10.9 (fast; timing session without the flow's clock wire setting),placer congestion 1.17,not routed,not read,RTL of b04a8eb (12 lanes); 4890 hold buffers in the flow's repair
cluster-place-2,mxu_cluster,placed (3_place),-60.5,-60.5,-1.6 (fast; before hold repair),no routability mode,not routed,not read,tile views from tile-cts-2; one NoC input after legalization
cluster-place-3,mxu_cluster,placed (3_place),0.0,0.0,-1.6 (fast; before hold repair),no routability mode,not routed,not read,setup repair and legalization again after detailed placement (flow/detail_place_repair.tcl)
tile-grt-1,mxu_tile,global route (5_1_grt),+0.06,0.0,+10.0 (flow's repair margin),0,not detail-routed,not read,RTL of b04a8eb; 381 mm of wire on M2 to M5; repair after global route
tile-drt-1,mxu_tile,detailed route (stopped in iteration 2),not read,not read,not read,0 (global),12618 at 60% of iteration 2 (21106 after iteration 1),not read,stopped for want of time; M2 end-of-line and shorts dominate
tile-cts-3,mxu_tile,clock tree (4_cts),+0.23,0.0,+10.0 (flow's repair margin),placer congestion 1.17,not routed,not read,RTL of b04a8eb; SRAM clock pins on register leaves; 2900 hold buffers (4890 before)
tile-grt-2,mxu_tile,global route (5_1_grt),+0.22,0.0,+10.0 (flow's repair margin),0 (M2 at half capacity),not detail-routed,not read,demand on M2 118k (158k in tile-grt-1); 132 hold buffers more
tile-drt-2,mxu_tile,detailed route (5_route) and final (6_final),-13.4 (flow's final report),-63.1,+3.3 (flow's final report),0,0 after iteration 8 of the router,not read,1 h 33 min on 10 threads; 309 mm of wire; 502447 vias
tile-eco-1,mxu_tile,final after threshold-swap ECO (eco/6_final),+5.8 (signoff SS),0.0,+5.9 (signoff FF),0,0 (signoff routing),6039 (signoff cell area),123 cells RVT to LVT; 36.1 mW; IR 0.37% at 1 x; scan outputs without port buffers
cluster-cts-1,mxu_cluster,clock tree (4_cts),+1.6 (15 ps margin),0.0,-25.4 (flow's repair),not routed,not routed,not read,RTL of 7b45d06 on the ECO tile views; register tree 693 ps at SS; tiles within 12.0 ps
cluster-grt-1,mxu_cluster,global route (failed),not read,not read,not read,1211 (M2 637 M3 404),not routed,not read,tile's M2/M3 adjustment; NoC nets over the top-row tiles
cluster-grt-2,mxu_cluster,global route (stopped),not read,not read,not read,38127 (M3 19406 M5 18082),not routed,not read,platform adjustment with M7 at 0 and allow-congestion; M7 at 1.4% use
cluster-grt-3,mxu_cluster,global route (scratch session on cluster-cts-1),not read,not read,not read,0 after 17 extra iterations,not routed,not read,M8 given to the global router at no capacity; M7 open over the tiles; no M8 guide
cluster-cts-2,mxu_cluster,clock tree (4_cts),-0.8 (15 ps margin),not read,+10.0 (flow's repair margin),not routed,not routed,not read,hold mended by 13 delay cells ahead of the endpoints the repair left (RSZ-0064)
cluster-grt-4,mxu_cluster,global route (failed),not read,not read,not read,79 (M6 67 M4 10 M2 2),not routed,not read,M7 open over the tiles; platform's 0.25 on M2 to M6; overflow over the west and east bank pairs
cluster-grt-5,mxu_cluster,global route (5_1_grt),+16.5 (15 ps margin),0.0,+10.0 (flow's repair margin),0,not routed,not read,M4 to M6 at 0.15; 309 hold buffers after global route; 19 min 38 s
tile-eco-2,mxu_tile,ECO with scan-output buffers (stopped),not read,not read,not read,0 (global),199 after 56 iterations of the second route,not read,DRT-1231 on u_unpacker.pair[16]/SE in the first route; the retry in the same session routed the whole tile again and stalled; results put back to tile-eco-1
cluster-drt-1,mxu_cluster,detailed route (5_route) and final (6_final),-3.6 (eco session SS/FF),not read,-34.6 (eco session),0,0 after iteration 8 of the router,not read,1 h 18 min on 14 threads; 551 mm of wire (M7 43.6 mm; M8 none); 361994 vias; hold misses at the NoC inputs
cluster-eco-1,mxu_cluster,final after threshold-swap ECO (eco/6_final),+6.3 (flow's final report),0.0,-33.8 (eco session),0,0 (router),not read,14 cells RVT to LVT on setup; 53 slew drivers to LVT; 8 pins still up to 12 ps over the 320 ps slew limit
cluster-signoff-1,mxu_cluster,signoff run (whole),+6.3 (SS),0.0,-20.0 (FF),0,120 (M4.W.3 on the west-edge pins),4409.8 (cell area),SIGNOFF FAIL: 17 checks failed only on pending rows written before the cluster was routed; open: crossings (a misnamed entry) and ir drc slack clocks electrical levels record
cluster-signoff-2,mxu_cluster,signoff run (whole),+6.3 (SS),0.0,-20.0 (FF),0,120 (M4.W.3 on the west-edge pins),4409.8 (cell area),SIGNOFF OPEN: 23 passed; open ir drc slack clocks electrical levels record; each with its pending row
tile-grt-3,mxu_tile,global route (5_1_grt),+0.26 (flow's repair),0.0,+10.0 (flow's repair margin),0,not detail-routed,not read,scan-output port buffers placed in the global-route hook; 113 hold buffers; 12 min 22 s
tile-drt-3,mxu_tile,detailed route (5_route) and final (6_final),-12.2 (eco session before swaps),not read,+1.2 (eco session),0,0 at the end of the router,not read,1 h 51 min on 10 threads; 310 mm of wire; 508588 vias
tile-eco-3,mxu_tile,final after threshold-swap ECO (eco/6_final),+5.7 (eco session),0.0,+1.2 (eco session),0,0 (router),not read,100 cells RVT to LVT
tile-signoff-3,mxu_tile,signoff run (whole; --record),+5.7 (SS),0.0,+2.8 (FF),0,0,6037.8 (cell area),SIGNOFF PASS: 28 passed; 36.1 mW; IR 0.37% at 1 x; die 19849.9 um2; port skew 21 ps; clock slew 45 ps
cluster-cts-3,mxu_cluster,clock tree (three designed trees),not read,not read,+10.0 (attempt 2),not routed,not routed,not read,new floorplan and tile views; gated branches balanced within 14.7 ps (attempts 1 and 2); 3574 and 94 hold cells; runs/cluster_clock_tree.rst
cluster-grt-6,mxu_cluster,global route (stopped),not read,not read,-139.8 (30 ps margin),0,not routed,not read,tree of attempt 2; hold repair stopped after 2179 buffers at -131.7 ps on u_egress.out_data[127]
cluster-cts-4,mxu_cluster,clock tree (4_cts),-31.5 (15 ps margin),-826,+10.0 (flow's repair margin),not routed,not routed,not read,builder's tree with the clock gates at their registers' centroids; registers 577.6 ps at SS before one delay stage for the tiles; 763 hold cells
cluster-grt-7,mxu_cluster,global route (stopped),-9.6 (15 ps margin),-11.5,-2.5 (30 ps margin),0,not routed,not read,M6 28% and M7 4.1% use; hold repair stalled 1000 iterations on two scan inputs at +27.5 ps (1024 buffers)
cluster-grt-8,mxu_cluster,global route (5_1_grt),-9.6 (repair's own figure; RSZ-0062),-11.5,+21.1 (25 ps margin; RSZ-0064),0,detailed route running at this landing,not read,new floorplan and grid; tree of cluster-cts-4; 115 hold buffers; repair 41 min of 56 min 54 s
tile-grt-4,mxu_tile,global route (5_1_grt),+0.26 (flow's repair),0.0,+10.0 (flow's repair margin),0,not detail-routed,not read,make signoff from an empty build/ (commit ca2935f); the same figures as tile-grt-3; 113 hold buffers; 6 min 27 s
tile-drt-4,mxu_tile,detailed route (5_route) and final (6_final),-12.2 (eco session before swaps),not read,+1.2 (eco session),0,0 at the end of the router,not read,43 min on 10 threads; the same figures as tile-drt-3
tile-eco-4,mxu_tile,final after threshold-swap and hold ECO (eco/6_final),+5.7 (eco session),0.0,+8.1 (eco session; estimated on the 164 new nets),0,0 (router; 9 iterations from 347),not read,100 cells RVT to LVT; 82 hold cells placed and routed on the routed database; 27 min
tile-signoff-4,mxu_tile,signoff run (whole; own --out),+5.6 (SS),0.0,+8.0 (FF),0,0,6043.8 (cell area),SIGNOFF PASS: 29 passed; 36.1 mW; IR 0.37% at 1 x; port skew 21 ps; clock slew 45 ps; 15 min with -j 4
cluster-cts-5,mxu_cluster,clock tree (4_cts),-4.1 (15 ps margin),-8.8,+10.0 (flow's repair margin),not routed,not routed,not read,tile views without port drivers; registers 577.7 ps at SS and tile registers 0.5 ps earlier with no delay stage; 3343 hold buffers; 2 min 41 s
cluster-grt-9,mxu_cluster,global route (5_1_grt),+10.5 (15 ps margin; RSZ-0062),0.0,+25.0 (25 ps margin),0,not routed,not read,no overflow; M6 27.8% and M7 4.2% use; 3625 hold buffers; 31 min 13 s of which the hold repair most
cluster-drt-2,mxu_cluster,detailed route (5_route) and final (6_final),-11.7 (eco session),not read,-20.9 (eco session),0,0 after iteration 6 of the router,not read,34 min 46 s on 14 threads; 565 mm of wire; 374680 vias
cluster-eco-2,mxu_cluster,hold ECO (failed),+12.1 (eco session after 12 swaps),not read,+8.2 (eco session; estimated on the new nets),0,573 after 64 iterations of the third route attempt,not read,75 hold cells; two DRT-1231 stops retried; 456 of the 573 markers touch a clock net; no database written
cluster-eco-3,mxu_cluster,final after threshold-swap ECO (eco/6_final; hold step off),+12.1 (eco session),not read,-20.1 (eco session),0,0 (router),not read,12 cells RVT to LVT on setup; 19 slew drivers to LVT; make signoff ECO_HOLD_MARGIN=
tile-signoff-5,mxu_tile,signoff run (whole; make signoff),+5.6 (SS),0.0,+8.0 (FF),0,0,6043.8 (cell area),SIGNOFF PASS: 29 passed; the same figures as tile-signoff-4; 346 s
cluster-signoff-3,mxu_cluster,signoff run (whole; make signoff ECO_HOLD_MARGIN=),+12.1 (SS),0.0,-12.5 (FF; 6 endpoints at noc_in_data),0,0 judged (246 of 1230 windows),4539.2 (cell area),SIGNOFF FAIL: 23 passed; ir drc levels failed only on their stale pending rows (IR 1.38%/1.40% at 1 x); open slack clocks electrical record; 190.9 mW; 1053 s
cluster-only-1,mxu_cluster,signoff run (--only ir drc levels; own --out),not run,not run,not run,not run,0 judged,not read,SIGNOFF PARTIAL: ir drc levels pass on the cluster-signoff-3 hand-off once their pending rows are removed
tile-signoff-6,mxu_tile,signoff run (whole; --record; own --out),+5.6 (SS),0.0,+8.0 (FF),0,0,6043.8 (cell area),SIGNOFF PASS: 28 passed (record not applicable in a recording run); runs/signoff.csv rewritten for mxu_tile
cluster-grt-10,mxu_cluster,global route (5_1_grt),-5.9 (repair's own figure; RSZ-0062),-5.9,+4.5 (25 ps margin and 30 ps more on the NoC inputs; RSZ-0064),0,not routed,not read,commit 66fa126: no M2/M3 beside the top-row tiles; slew repaired to 55% of the limit (1073 buffers in 735 nets); 51 min 29 s beside another build
cluster-drt-3,mxu_cluster,detailed route (5_route) and final (6_final),+11.3 (eco session),not read,-0.4 (eco session; +4.7 at SS),0,0 after iteration 6 of the router,not read,46 min 47 s on 14 threads beside another build; 564.7 mm of wire; no pin over the slew limit in the eco session
cluster-eco-4,mxu_cluster,final after hold ECO with the whole level routed again (eco/6_final),+13.3 (flow's final report),0.0,+6.7 (flow's final report),0,0 after iteration 8 of the ECO's route,not read,no threshold swap needed; 12 hold cells; every signal wire destroyed and routed again from the guides (ECO_REROUTE_ALL); about 38 min
tile-signoff-7,mxu_tile,signoff run (whole; make signoff),+5.6 (SS),0.0,+8.0 (FF),0,0,6043.8 (cell area),SIGNOFF PASS: 29 passed; the tile's hand-off unchanged since tile-signoff-5; 389 s
cluster-signoff-4,mxu_cluster,signoff run (whole; make signoff),+9.3 (SS),0.0,+7.0 (FF; +19.9 TT; +25.2 SS),0,0 judged (246 of 1230 windows),4777.9 (cell area),SIGNOFF OPEN: 28 passed; open clocks (port skew 51.8 ps at SS; clock-pin slew 174.3 ps at TT on 248 pins) and record; slack and electrical pass; 191.0 mW; IR 1.40%; 1636 s
tile-grt-5,mxu_tile,global route (5_1_grt),+0.26 (flow's repair),0.0,+10.0 (flow's repair margin),0,not detail-routed,not read,make signoff from a clean checkout and an empty build/ (commit 36c96d7) on a 15-core 2.0 GHz machine; 113 hold buffers as in tile-grt-4; 14 min 35 s
tile-drt-5,mxu_tile,detailed route (5_route) and final (6_final),not read,not read,not read,0,0 after iteration 8 of the router (17702 after the first),not read,same run; 1 h 54 min 50 s on 10 threads (43 min in tile-drt-4 on the earlier machine)
tile-eco-5,mxu_tile,final after threshold-swap and hold ECO (eco/6_final),+5.7 (eco session),0.0,+8.1 (eco session; estimated on the 164 new nets),0,0 (router; 9 iterations from 347),not read,same run; 100 cells RVT to LVT and 82 hold cells as in tile-eco-4; 1 h 17 min; synthesis to views 4 h 13 min
cluster-cts-6,mxu_cluster,clock tree (4_cts),not read,not read,not read,not routed,not routed,not read,same run; registers 577.7 ps at SS and tile registers 0.5 ps earlier with no delay stage and 3343 hold buffers as in cluster-cts-5; 8 min 47 s; its global route was still running when the session's work landed
tile-signoff-8,mxu_tile,signoff run (whole; -j 4; own --out) on the hand-off of tile-eco-5,+5.6 (SS),0.0,+8.0 (FF),0,0,6043.8 (cell area),SIGNOFF PASS: 29 passed; record 18 of 18 (the figures of runs/signoff.csv); 36.1 mW; 2502 s beside the cluster's placement and tree
cluster-cts-7,mxu_cluster,clock tree (4_cts),-1.9 (15 ps margin),-1.9,+10.0 (flow's repair margin),not routed,not routed,not read,trial outside the flow (runs/cluster_clock_tree.rst): 61 leaf buffers moved onto their loads' centroids; register clock-pin slew 124.5 ps (slow corner; placement parasitics) against 190.6 in cluster-cts-6; 41 pins over 60 against 266; 3398 hold buffers
cluster-cts-8,mxu_cluster,clock tree (4_cts),-17.2 (scratch session; flow's repair at 15 ps margin),-73.8,+9.9 (flow's repair margin),not routed,not routed,not read,first version of flow/mxu_cluster/clock_trees.tcl: 13 trees rebuilt and gated trees balanced against the free tree with the builder's balancing buffers kept; 122 BUFx4f; mean register arrival 647.4 ps (70 ps later); 3653 hold buffers; slew 26.9 ps (slow-corner estimate); superseded by cluster-cts-9
cluster-cts-9,mxu_cluster,clock tree (4_cts),-9.1 (scratch session; flow's repair at 15 ps margin),-95.6,+9.8 (flow's repair margin),not routed,not routed,not read,flow/mxu_cluster/clock_trees.tcl: builder's 67 balancing buffers out; 13 trees rebuilt (373 leaves); every tree balanced to the latest with 283 BUFx4f; slew 26.9 ps and 0 pins over 60 ps (slow-corner estimate); port registers within 28.6 ps (SS) and 21.0 ps (FF) of the mean; mean 580.7 ps; 3587 hold buffers; 7 min 13 s
cluster-grt-11,mxu_cluster,global route (5_1_grt),+16.1 (repair's own figure; 15 ps margin),0.0,+4.5 (25 ps margin and 30 ps more on the NoC inputs; RSZ-0064),0,not routed,not read,commit 7f81e26 (tree of cluster-cts-9); 3587 to 8974 hold cells counted in the database (RSZ-0032 printed 12); 1 h 39 min of which the hold repair 74 min; scratch estimate on global-route parasitics: clock-pin slew 29.7 ps; port registers up to +51.7 ps (SS) and +38.7 ps (FF) from the mean at u_egress.out_data[70]; free-tree leaves 556.3 to 629.2 ps
cluster-cts-10,mxu_cluster,clock tree (4_cts),-12.7 (scratch session; repair's own figure -16.3),-32.3,+9.8 (flow's repair margin),not routed,not routed,not read,commit of this row: leaves balanced within each rebuilt tree (97 BUFx4f) and tree buffers kept off macros (14); 297 BUFx4f between trees; slew 26.9 ps and 0 pins over 60 ps; port registers within 11.5 ps (SS) and 11.3 ps (FF) of the mean (slow-corner and earliest estimates; placement parasitics); registers -9.3 to +20.9 ps about the mean 588.5 ps; 3346 hold buffers; 14 min 42 s beside another run; global route running at landing
cluster-grt-12,mxu_cluster,global route (5_1_grt),+3.4 (repair's own figure; 15 ps margin not met),0.0,-1.8 (repair's own figure at u_regport.u_request.q[1]/SI; 25 ps margin),0,not routed,not read,commit bfd03e8 (tree of cluster-cts-10) in a separate build; 3346 to 8099 hold cells counted in the database (RSZ-0032 printed 14); 1 h 25 min; scratch estimate on global-route parasitics: clock-pin slew 29.9 ps; port registers within 23.2 ps (SS) and 20.1 ps (FF) of the mean; finished after the session's closing note
cluster-cts-11,mxu_cluster,clock tree (4_cts),-16.3 (repair's own figure; 15 ps margin),not read,+10.0 (flow's repair margin),not routed,not routed,not read,trial outside the flow (scripts/scan_reorder_trial.tcl in post_cts; separate build; 1 thread): scan chains ordered by clock leaf; links between clock nets 4183 to 840; 1051 hold cells against 3346 in cluster-cts-10; same tree; 21 min 21 s
cluster-grt-13,mxu_cluster,global route (5_1_grt),+8.1 (repair's own figure; 15 ps margin not met),0.0,+11.0 (repair's own figure; 25 ps margin),0,not routed,not read,trial of cluster-cts-11; 7937 hold cells counted in the database against 8099 in cluster-grt-12 (RSZ-0032 printed 34); 3494 hold cells on links inside one leaf; not routed further; 2 h 23 min on 1 thread beside another run
cluster-drt-4,mxu_cluster,detailed route (5_route) and final (6_final),-19.2 (flow's final report),-25.5 (flow's final report),not read,0,0 after the 7th stubborn-tiles pass (12252 after the first),not read,flow of commit bfd03e8 (tree of cluster-cts-10) in its own build; 1 h 20 min 25 s on 14 threads; 563.2 mm of wire
cluster-eco-5,mxu_cluster,final after threshold-swap and hold ECO (eco/6_final),-0.76 (flow's final report; +5.8 in the eco session),-0.76,+9.2 (eco session; FF; new nets estimated),0,0 after the ECO's route,not read,29 cells to LVT; 6 hold cells; every signal wire routed again from its guides; 1 h 40 min
cluster-signoff-5,mxu_cluster,signoff run (-j 14; stopped by hand after 20 checks) on the hand-off of cluster-eco-5,-0.76 (SS; 1 of 11871 endpoints),-0.76,not read (slack check failed on setup only),0,routing passed (6 of 6),not read,19 passed; clocks 16 of 16 items passed (the stale pending row its only failing item); slack failed at u_ingress.bank0[0] to staging bank 0 wd_in[24]
cluster-eco-6,mxu_cluster,setup ECO after the ECO's route (flow/eco_setup.tcl of commit a127823),+8.6 (eco_setup session; +8.63 flow's final report),0.0,+9.5 (eco_setup session),0,not judged,not read,16 cells to LVT on 2 endpoints; the database was written in the session that extracted it; 1 min 35 s
cluster-signoff-6,mxu_cluster,signoff run (-j 14; stopped by hand after 26 checks) on the hand-off of cluster-eco-6,passed (slack 36 of 36),0.0,passed,0,routing failed: about 28000 markers (Min_Area 23769; Corner_Spacing 4208); lvs failed: 8 database shapes on M2 missing from the GDS,not read,clocks 16 of 16 and slack 36 of 36 passed; project checks on the same hand-off: flat timing failed at -19.1 ps (func; SS; u_core_reset.u_sync.second_stage to u_tile3/tile_rst_n); the 12 others run passed; the IR maps were not run
cluster-clocks-7,mxu_cluster,signoff run --only clocks (own --out; -j 2) on the hand-off of cluster-eco-6,not run,not run,not run,not run,not run,not read,clocks passed every item but the stale pending row: port skew 29.3 ps (SS) 24.2 (TT) 23.1 (FF) against 44.4; clock-pin slew 25.2 ps (TT) against 60; 0 of 684 port registers and 0 of 5214 pins over; insertion 504.5 ps (SS); clock skew 60.1 ps; 743 s
cluster-eco-7,mxu_cluster,final after the ECO and the setup step in two sessions (eco/6_final),+8.63 (flow's final report; eco_setup session +8.6),0.0,+9.5 (eco_setup session),0,0 after the ECO's route,not read,ECO from the routed database of cluster-drt-4 again: the same 29 swaps and 6 hold cells and the same route as cluster-eco-5; then flow/eco_extract.tcl and flow/eco_setup.tcl (commit 1c6dd91): 16 cells to LVT; about 1 h 25 min
cluster-signoff-8,mxu_cluster,signoff run (whole; -j 14; --record) on the hand-off of cluster-eco-7,+8.6 (SS; +124.2 TT; +183.0 FF),0.0,+9.5 (FF; +19.3 TT; +24.7 SS),0,0 judged (246 of 1230 windows),4943.9 (cell area),SIGNOFF PASS: 29 passed; clocks: port skew 29.3 ps (SS) and clock-pin slew 25.2 ps (TT); insertion 504.5 ps (SS); 192.7 mW; IR 1.40%; 34689 placed cells; 2096 s; project checks on the same hand-off: 13 of 14 passed (flat timing -19.1 ps at SS in func)
tile-grt-6,mxu_tile,global route (5_1_grt),+0.26 (flow's repair),0.0,+10.0 (flow's repair margin),0,not detail-routed,not read,make views tile-handoff from an empty build/ (flow of commit 1d1fdab) on the 15-core 2.0 GHz machine; 113 hold buffers as in tile-grt-5; 13 min 29 s
tile-drt-6,mxu_tile,detailed route (5_route) and final (6_final),not read,not read,not read,0,0 after the router's last iteration (17702 after the first),not read,same run; 1 h 45 min 35 s on 10 threads
tile-eco-6,mxu_tile,final after threshold-swap and hold ECO (eco/6_final),+5.7 (eco session),0.0,+8.1 (eco session; estimated on the 164 new nets),0,0 (router; 347 314 314 32 8 2 1 1 0),not read,same run; 100 cells RVT to LVT and 82 hold cells as in tile-eco-5; setup step after the route 0 swaps (+5.6 ps); final report +5.57 ps; 1 h 17 min
tile-views-6,mxu_tile,timing views of tile-eco-6,not applicable,not applicable,not applicable,not applicable,not applicable,not applicable,flow of commit 3ea767b (check arcs derated and tabled over the pins' transitions); 706 arcs a corner; the derate alone +16.38 to +24.91 ps (SS) +12.01 to +17.56 (TT) +9.56 to +13.59 (FF); the search within 0.00002 ps of the model; 583 to 602 s a corner; three corners side by side (make -j4 NUM_CORES=3 views)
cluster-grt-14,mxu_cluster,global route (5_1_grt; stopped),-40.3 (repair's own figure at u_egress.out_valid from res_out_ready after 1880 iterations),not read,not read,not read,not routed,not read,scratch build outside the flow on views of the tile's 4_cts written by the first form of the derate step (commit 27ebd5d); placement and tree in 40 min; stopped after 1 h 50 min in the repair; its views superseded and its repair not converging; its tree database gave the tile pins' transitions of runs/timing_views.rst
tile-signoff-9,mxu_tile,signoff run (whole; -j 4; own --out) on the hand-off of tile-eco-6,+5.6 (SS),0.0,+8.0 (FF),0,0,6043.8 (cell area),SIGNOFF PASS: 29 passed; record 18 of 18 (the figures of runs/signoff.csv); 36.1 mW; 2234 s beside the cluster's floorplan placement and tree
cluster-cts-12,mxu_cluster,clock tree (4_cts),-43.8 (repair's own figure at u_egress.sending from res_out_ready; 15 ps margin; 140 endpoints left),-3496.7 (repair's own),+10.0 (flow's repair margin),not routed,not routed,not read,make cluster-global-route from the cluster's synthesis (flow of commit 1d1fdab with the views of tile-views-6); registers 644.7 ps at SS with one tile delay cell (tile registers -8.0 ps from the top's); 383 leaves and 772 tree buffers; 155 delay buffers ahead of leaves and 393 ahead of gates; 3717 hold buffers reported; floorplan to tree 36 min
cluster-grt-15,mxu_cluster,global route (5_1_grt; stopped by the end of the session),-8.7 (repair's own figure at u_egress.sending; 15 ps margin not met; 86 endpoints left),-182.6 (repair's own),-14.9 (hold repair's own figure at u_bist.u_result.q[69] against its 25 ps margin; 4319 endpoints at the start; unchanged from iteration 1340 to 3380),0 (before repair),not routed,not read,same run as cluster-cts-12; setup repair: 138 resized (72 threshold swaps) 13 buffers 11 clones; no overflow after the route (13.9% usage); the hold repair was still running 1 h 34 min into the stage and the session ended with it; no database written
cluster-grt-16,mxu_cluster,global route (5_1_grt),-84.5 (stage report at SS; res_out_ready to u_egress.out_data[100]; the setup repair's own figure -8.7 at u_egress.sending as in cluster-grt-15),-3364.6 (stage report),-14.9 (hold repair's own figure at u_bist.u_result.q[69]; TNS -737.4; 25 ps margin),0 (13.9% usage),not routed,91559 (design area; 78%),flow of commit 129773f (pass limit 1500 on the repair) on the clock-tree database of cluster-cts-12; 1 h 47 min 46 s on 8 threads; slew repair 614 resized and 1047 buffers in 717 nets; setup repair line for line as cluster-grt-15; hold repair one sweep of 4319 endpoints in 4908 s; 4833 hold cells added in the database (3717 to 8550; RSZ-0032 reports 192); 33691 to 39596 instances
cluster-signoff-11,mxu_cluster,signoff run (whole; -j 8) on the hand-off of cluster-eco-8 (its ECO results copied under the hand-off names as make cluster-handoff copies them),-50.9 (SS func; res_out_ready to u_egress.out_data[100]; 45 endpoints; TNS -1557; +74.2 TT; +142.8 FF),-1557,+7.4 (FF; +18.9 TT; +28.3 SS),0,0 judged (246 of 1230 windows),5026.5 (cell area),SIGNOFF FAIL: 28 passed; failed slack and record; clocks pass (port skew 29.9 ps; clock-pin slew 34.1 ps; mean clk arrival 565.1 ps SS); IR 1.40%; 193.1 mW; 35550 placed cells; the port delay counts from u_egress.g_queue[3].u_queue.u_entry1.q[17] (607.7 ps late) where the ECO's constraints had chosen a register at 591.2 ps; 62 min
flat-11,mxu_cluster,scripts/flat_timing.sh on the hand-offs of cluster-eco-8 and tile-eco-6,-46.0 (SS func; res_out_ready to u_egress.out_data[100]; 20 endpoints),-1340.3,+4.3 (FF; +16.0 SS),not read,not read,not read,setup across the tiles' boundary +11.4 ps (SS) and hold +5.2 ps (FF); shift passes at SS and FF; the reset path of flat-timing's earlier miss (-19.1 ps) now passes
cluster-eco-9,mxu_cluster,ECO (eco variant; 6_final),+14.4 (eco_setup on the level's own extraction; final report +14.39),0,+4.8 (final report; +6.5 in eco_setup),0,0,91560.4 (design area),flow of commit 16cbf26 on the rebuilt route of cluster-grt-16 and cluster-drt-5 (the rebuild of the hand-off step; same flow); constraints read after the SPEF: setup -47.4 before; 29 threshold swaps to -45.5; one repeater on the egress enable (net5845; -45.5 to +14.3 through it); a second (net5480) taken out again; 16 hold cells (fast 3.1 to 8.0); every wire routed again to 0 violations in 1 h 19 min 42 s on 14 threads; eco_setup 26 swaps (+11.7 to +14.4); 39613 instances; 1 h 31 min in all
flat-12,mxu_cluster,scripts/flat_timing.sh on the hand-offs of cluster-eco-9 and tile-eco-6,+4.3 (SS func),0,+3.2 (FF; +15.9 SS),not read,not read,not read,all passed in both modes at SS and FF; across the tiles' boundary setup +28.0 ps (SS) and hold +3.2 ps (FF)
cluster-signoff-13,mxu_cluster,signoff run (whole; -j 14; --record) on the hand-off of cluster-eco-9,+10.3 (SS func; res_out_ready to u_egress.out_data[100]; +118.3 TT; +168.2 FF; shift +545.3 SS),0.0,+6.5 (FF; u_tile2 to u_bist.u_result.q[140]; +18.8 TT; +29.8 SS),0,0 judged (246 of 1230 windows),5015.7 (cell area),SIGNOFF PASS: 29 passed; clocks: port skew 30.8 ps and clock-pin slew 30.0 ps; mean clk arrival 554.6 ps (SS); IR 1.40% (8.82 mV); 193.1 mW; 35402 placed cells; worst slew 313.2 ps of 320; 39 min; figures recorded in runs/signoff.csv; signoff/pending emptied before the run (a pending row over a passing item fails)
own-checks-13,both,OWN_CHECKS_ONLY=1 scripts/signoff.sh on the hand-offs of tile-eco-6 and cluster-eco-9 and the sign-off runs tile-signoff-9 and cluster-signoff-13,+4.3 (flat timing SS func),0,+3.2 (flat timing FF),not read,not read,not read,14 of 14 project checks pass in 10 min: four-state reset; fill latency; scan shift through every chain; flat timing; SLVT share 0.0%; utilization; channel 5.41 um; pin order and sides; IR maps 2.18% (VDD) and 2.21% (VSS) at 1.25 x; BIST and scan counts; accumulate loop
handoff-13,both,make handoff (tile ECO database and tile views held by -o) on the ECO databases of tile-eco-6 and cluster-eco-9,not read,not read,not read,not read,not read,not read,hand-off names copied again; the cluster's LEF and its Liberty at SS; TT and FF written a corner a session; build/LEVEL/manifest.txt lists 11 files for each level (commit db8044f); 55 min beside CI
cluster-cts-13,mxu_cluster,clock tree (4_cts),-51.3 (repair's own figure; placement parasitics),not read,+25 (tree's repair margin; 7265 hold endpoints),not routed,not routed,not read,flow of branch commit 0c99c46 (tree's hold repair to HOLD_SLACK_MARGIN 25 and the NoC inputs' 30 ps) on the views of tile-views-6 in a build of its own; repair 505 s; 17 delay cells; 15 min 16 s
cluster-grt-17,mxu_cluster,global route (5_1_grt),-12.7 (repair's own figure at u_egress.out_data[107]),not read,-35.6 (hold repair's own figure at u_bist.u_result.q[74]; TNS -1616; 25 ps margin),0,not routed,not read,same run; 1898 hold endpoints (4319 in cluster-grt-16); hold repair 2078 s (4496 s); 181 hold buffers reported (RSZ-0032); 58 min 5 s against 1 h 47 min
cluster-drt-6,mxu_cluster,detailed route (stopped),not read,not read,not read,0,16012 after the first iteration,not read,same run; 14 threads beside tile-drt-7; first iteration 39 min 14 s; stopped in the second by a replacement of the machine (build folder lost)
tile-grt-7,mxu_tile,global route (5_1_grt),not read,not read,+18.7 (repair's own figure at u_crossbar.sum_q[6]; 20 ps margin),0,not routed,+1.7% cell area,flow of branch commit f4772b3 (GRT_HOLD_SLACK_MARGIN 20) from the tile's tree in a build of its own; 2402 hold endpoints; repair 766 s; 25 min 19 s
tile-drt-7,mxu_tile,detailed route (stopped),not read,not read,not read,0,9 after iteration 3 or later (17999 3828 3370 ...),not read,same run; 14 threads beside cluster-drt-6; iterations 15 min 28 s; 24 min 25 s; 22 min 51 s; stopped by a replacement of the machine before its last iteration
tile-grt-8,mxu_tile,global route (5_1_grt),not read,not read,+18.7 (repair's own figure at u_crossbar.sum_q[6]; 20 ps margin),0,not routed,+1.7% cell area,make signoff's tile stages from an empty build/ (flow of commit 92428df) on a 15-core 2.45 GHz machine; the repair line for line as tile-grt-7 (2402 hold endpoints; the same final figure); repair 408 s; 13 min 39 s; synthesis to tree 13 min 50 s
tile-drt-8,mxu_tile,detailed route (5_route) and final (6_final),-8.6 (flow's final report),-59.6,not read,0,0 after the router's last iteration,not read,same run; 39 min 4 s on 14 threads; 20.0 GB peak
tile-eco-7,mxu_tile,final after threshold-swap ECO (eco/6_final),+6.1 (eco session; eco_setup +6.1),0.0,+11.9 (eco session; 8 ps margin met),0,0 (no hold cells; no route),not read,same run; 116 cells to LVT in two rounds (99; 17); 5 pins over the slew limit and no driver to swap; no hold repair and no second route; 5 min; its first attempt stopped in round 1 where get_cells took the port scan_out[0] for a net (fixed in commit 9ea0e0d)
tile-views-8,mxu_tile,timing views of tile-eco-7,not applicable,not applicable,not applicable,not applicable,not applicable,not applicable,make -j5 tile-handoff tile-views: three corners and the LEF side by side in 5 min; mean register latency 262.2 ps (SS) 196.5 (TT) 160.0 (FF); committed as views/mxu_tile (commit 327b286)
tile-signoff-10,mxu_tile,signoff run (whole; -j 4) on the hand-off of tile-eco-7,+6.1 (SS),0.0,+11.9 (FF),0,0,6205.9 (cell area),SIGNOFF FAIL: 27 passed; electrical: 5 pins over the slew limit at SS (scan_out_buffer_09886/A 328.5 ps and four loads of u_unpacker.lane_pop_q[9] 326.4 to 326.6 ps; limit 320; both drivers SDFHx1); rebuilt: the views were not yet in views/mxu_tile when the run copied the project; record: cell area 6205.9 against 6043.8 recorded (within 121); 36.2 mW; 1173 s
tile-grt-9,mxu_tile,global route (5_1_grt),not read,not read,+18.7 (repair's own figure at u_crossbar.sum_q[6]; 20 ps margin),0,not routed,not read,flow of commit 93a9dda (GRT_SLEW_MARGIN 20) from the tree of tile-grt-8's run; 17 slew violations at the margin: 26 buffers on 16 nets and 2 resized; 2405 hold endpoints; 12 min 13 s beside the cluster's stages
tile-drt-9,mxu_tile,detailed route (5_route) and final (6_final),-7.5 (eco session on the extraction),not read,+10.2 (eco session),0,0 after the router's last iteration,not read,same run; 39 min 7 s on 14 threads; 19.7 GB peak
tile-eco-8,mxu_tile,final after threshold-swap ECO (eco/6_final),+8.1 (eco session; eco_setup +8.1),0.0,+10.2 (eco session; 8 ps margin met),0,0 (no hold cells; no route),not read,same run; 139 cells to LVT in two rounds (115; 24); no pin over the slew limit; no hold repair; about 5 min
tile-views-9,mxu_tile,timing views of tile-eco-8,not applicable,not applicable,not applicable,not applicable,not applicable,not applicable,make -j5 tile-handoff tile-views in 5 min 26 s; mean register latency 260.6 ps (SS) 195.6 (TT) 159.4 (FF); LEF as in tile-views-8; committed as views/mxu_tile (commit 6b10cf2)
tile-signoff-11,mxu_tile,signoff run (whole; -j 4; --record) on the hand-off of tile-eco-8,+8.1 (SS; u_unpacker.start_q[5] to a scheduler queue slot),0.0,+10.2 (FF; +20.9 TT; +30.7 SS),0,0,6209.4 (cell area),SIGNOFF PASS: 29 passed; rebuilt 7 of 7 against views/mxu_tile; port skew 22.2 ps (SS) and clock-pin slew 45.3 ps (TT); worst slew 279.5 ps (SS); IR 0.37% (2.32 mV); 36.2 mW; about 20 min; figures recorded in runs/signoff.csv (commit 8e68c17)
cluster-cts-14,mxu_cluster,clock tree (4_cts),not read,not read,+25 (tree's repair margin; 7137 hold endpoints),not routed,not routed,not read,flow of commit 327b286 in a worktree build on the views of tile-views-8 (built beside the tile's second run); synthesis to the end of the tree 17 min 24 s; repair 355 s; tree 9 min 18 s
cluster-grt-18,mxu_cluster,global route (5_1_grt),-45.2 (setup repair's own figure at u_ingress.writing; 152 endpoints; TNS -3691),not read,-75.2 (hold repair's own figure at u_bist.u_result.q[149]; TNS -3315; 2909 endpoints; 25 ps margin),0,not routed,not read,same run; 1 h 11 min 39 s; the hold repair one sweep without moving its worst endpoint
cluster-drt-7,mxu_cluster,detailed route (5_route) and final (6_final),-63.3 (flow's final report; u_bist.u_result.q[162] from u_bist.tile_done[3]),-4979.5,-31.7 (scratch session on the extraction; FF; u_bist.u_result.q[149]),0,0 after the router's last iteration (17414 after the first),not read,same run; 40 min 30 s on 14 threads; 21.1 GB peak; final report 4 min 36 s
cluster-eco-10,mxu_cluster,ECO (stopped in its route),-6.9 (eco session; estimate after 231 swaps; four repeaters; two leaves 15.8 ps later),not read,+8.0 (eco session; FF; 230 hold cells; new nets estimated),0,196 after the incremental route's 20 iterations; 197 where the whole route stalled,not read,same run; ECO from the routed database of cluster-drt-7; incremental route about 20 min then every signal wire (39385 nets) routed again from its guides: 17935 4056 3257 ... 197; no hand-off; stopped with the session
throughput-1,mxu_cluster,RTL simulation (scripts/throughput.sh on the throughput_ cases),not applicable,not applicable,not applicable,not applicable,not applicable,not applicable,commit 6b0c07a; cycles a group (worst tile) 41.67 one group at reuse 3; 34.01 one group at reuse 4; 35.17 two groups at reuse 3; 39.20 one virus group at reuse 3; 48.13 four virus groups at reuse 2; 32.67 one tile alone; runs/throughput.rst
throughput-2,mxu_cluster,RTL simulation (scripts/throughput.sh on the throughput_ cases),not applicable,not applicable,not applicable,not applicable,not applicable,not applicable,commit 26a8173; throughput-1's six cases repeated; each job with its own activation write and fill: one group 41.75 at reuse 4 37.70 at 5 34.50 at 6; one virus group 40.50 at 4 36.77 at 5; groups at reuse 3: 38.50 (two) 37.00 (three) 35.58 (four) 34.54 (eight); runs/throughput.rst
tile-grt-10,mxu_tile,global route (5_1_grt),+18.7 (repair's own figure; hold repair's table),not read,+18.7 (hold repair's own figure at u_crossbar.sum_q[6]; 20 ps margin),0,not routed,+1.7% cell area,flow of commit 11450ad (the tile's flow files as in 93a9dda) from an empty build/ on a 15-core 2.45 GHz machine; synthesis to global route in about 25 min beside the cluster's runs; the same figures as tile-grt-9
tile-drt-10,mxu_tile,detailed route (5_route) and final (6_final),-7.5 (eco session on the extraction),not read,+10.2 (eco session),0,0 after the router's last iteration,not read,same run; 32 min 34 s on 14 threads; 19.6 GB peak
tile-eco-9,mxu_tile,final after threshold-swap ECO (eco/6_final),+8.1 (eco session; eco_setup +8.1),0.0,+10.2 (eco session; 8 ps margin met),0,0 (no hold cells; no route),not read,same run; 139 cells to LVT in two rounds (115; 24) as in tile-eco-8; hand-off 1 h 1 min after the start of synthesis
tile-views-10,mxu_tile,timing views of tile-eco-9,not applicable,not applicable,not applicable,not applicable,not applicable,not applicable,make -j5 tile-views in 5 min 16 s; all seven files byte-identical to the committed views/mxu_tile (cmp)
cluster-cts-15,mxu_cluster,clock tree (4_cts),-21.2 (tree step's own figure),not read,+25.0 (tree's repair; 7139 hold endpoints),not routed,not routed,not read,flow of commit 11450ad on the committed tile views; tree target 632.0 ps set by u_bist.u_result's one tree (112 ps after the mean); 389 delay buffers ahead of gates; registers at 636.0 ps (SS; placement parasitics)
cluster-cts-16,mxu_cluster,clock tree (4_cts),-30.9 (tree step's own figure),not read,+25.0 (tree's repair; 6515 hold endpoints),not routed,not routed,not read,same placement; result bank's gate cloned for three parts; target 560.7 ps; 235 delay buffers; registers at 564.7 ps
cluster-grt-19,mxu_cluster,global route (5_1_grt),-9.8 (setup repair's own figure at u_egress.g_queue[3].u_queue.u_entry3.q[52]; TNS -42.6),not read,+15.3 (hold repair's own figure; 1760 endpoints; 25 ps margin),0,not routed,+0.2% (repair),tree of cluster-cts-16; 34 min 48 s; not routed further
cluster-cts-17,mxu_cluster,clock tree (4_cts),-27.1 (tree step's own figure),not read,+25.0 (tree's repair; 6433 hold endpoints),not routed,not routed,not read,same placement; clones and four repeaters on long single-sink clock wires (flow of commit f00e0e0); target 559.7 ps; 246 delay buffers; registers at 563.9 ps
cluster-grt-20,mxu_cluster,global route (5_1_grt),+20.8 (setup repair's own figure; 15 ps margin met),not read,+1.5 (hold repair's own figure at u_tile1/scan_in[2]; 1258 endpoints; 31 hold buffers; 25 ps margin),0,not routed,+0.1% (repair),tree of cluster-cts-17; 28 min 34 s in a worktree build; copied into build/ for the detailed route
tile-signoff-12,mxu_tile,signoff run (whole; -j 3; --record) on the hand-off of tile-eco-9,+8.1 (SS),0.0,+10.2 (FF),0,0,6209.4 (cell area),SIGNOFF PASS: 29 passed; rebuilt 7 of 7; record wrote the same 16 figures as tile-signoff-11 (runs/signoff.csv unchanged); 22 min 11 s beside the cluster's detailed route
cluster-drt-8,mxu_cluster,detailed route (5_route) and final (6_final),-15.1 (flow's final report),-21.8,+16.3 (eco session on the extraction; FF),0,0 after the router's last iteration (15602 3134 2711 120 2 1 0),not read,route of cluster-grt-20; 35 min 7 s on 14 threads; 20.3 GB peak
cluster-eco-11,mxu_cluster,ECO (eco variant; 6_final),+16.2 (eco_setup on the level's own extraction; final report 0.00 WNS),0.0,+16.3 (eco session; FF; +36.1 SS),0,0 after the whole reroute,4892.2 (cell area at sign-off),96 cells to LVT (setup -15.1 to +16.1 ps); no hold cell and no repeater; every signal wire routed again all the same (34847 nets; 31 min 46 s); 41 min in all
cluster-signoff-14,mxu_cluster,signoff run (whole; -j 14; --record) on the hand-off of cluster-eco-11,+16.6 (SS func; u_ingress.word_done[0] to u_staging.u_activation_high.u_macro/wd_in[58]; +131.3 TT; +187.7 FF; shift +532.9 SS),0.0,+16.3 (FF; u_return.g_bank[2].u_data.q[126] to u_return.g_tile[1].u_response.q[126]; +29.8 TT; +37.2 SS),0,0,4892.2 (cell area),SIGNOFF PASS: 29 passed; port skew 33.0 ps (SS); clock-pin slew 24.3 ps (TT); insertion 467.4 ps (SS); IR 1.40% at 192.7 mW; 33419 placed cells; figures recorded in runs/signoff.csv; 16 min 39 s
own-checks-14,both,OWN_CHECKS_ONLY=1 scripts/signoff.sh on the hand-offs of tile-eco-9 and cluster-eco-11 and the sign-off runs tile-signoff-12 and cluster-signoff-14,+8.1 (flat timing SS func),0,+10.2 (flat timing FF),not read,not read,not read,14 of 14 passed in 5 min 13 s; across the tiles' boundary setup +39.5 ps (SS) and hold +20.0 ps (FF); IR map sums 2.19% (VDD) and 2.21% (VSS) against 3%; accumulate loop +46.0 ps
handoff-14,both,make -j4 handoff on the hand-offs of tile-eco-9 and cluster-eco-11,not read,not read,not read,not read,not read,not read,11 min 53 s; the cluster's LEF and its Liberty at SS/TT/FF (three sessions side by side) and each level's manifest of 11 files; the tile's views were already written (tile-views-10)
clean-1,both,make signoff from a clean clone of commit 5379957 with an empty build/,+16.6 (cluster SS; tile +8.1),0.0,+16.3 (cluster FF; tile +10.2),0,0,not read,2 h 27 min 11 s; SIGNOFF PASS at both levels (tile 17 min; cluster 26 min at -j 10) and 16 of 16 in the tally; both final netlists byte-identical to those of tile-eco-9 and cluster-eco-11; the same ECO figures (96 swaps; setup +16.2 ps; hold +16.3 ps); the lock check not applicable in the clone's folder
release-1,both,signoff run --release on the hand-offs of clean-1,+8.1 (tile) +16.6 (cluster),not applicable,+10.2 (tile) +16.3 (cluster),not applicable,pass,6209.4 (tile) 4892.2 (cluster),commit 925ec46 in a clone of its own with build/ holding clean-1's results (design files equal to 5379957); SIGNOFF PASS at both levels (30 passed each); tile 14 min 49 s on -j 4 and cluster 26 min 11 s on -j 8 side by side
release-2,both,signoff run --release on the hand-offs of clean-1,+8.1 (tile) +16.6 (cluster),not applicable,+10.2 (tile) +16.3 (cluster),not applicable,pass,6209.4 (tile) 4892.2 (cluster),commit 84c09f3 (documents and throughput cases after release-1); SIGNOFF PASS at both levels (30 passed each); tile 15 min 48 s and cluster 27 min 18 s; survivors tile 10 12 20 97 100 106 and cluster 3 5 29 100 (runs/mutants.rst)
mutants-1,both,signoff run --only bench coverage mutants gatesim,not applicable,not applicable,not applicable,not applicable,not applicable,not applicable,commit 183fecb (+test=bist_fault); bench 16 and 17 runs pass; gatesim 26 of 26 each; coverage 100% lines and branches at both levels; mutants 28 of 30 and 17 of 20 (tile) and 28 of 30 and 20 of 20 (cluster); runs/mutants.rst
release-3,both,signoff run --release on the hand-offs of clean-1,+8.1 (tile) +16.6 (cluster),not applicable,+10.2 (tile) +16.3 (cluster),not applicable,pass,6209.4 (tile) 4892.2 (cluster),commit 7134216; SIGNOFF FAIL at both levels on the design check alone (13 bench runs; at most 12 allowed) with the other 29 checks passed; the thirteenth run's faults moved into the BIST run (commit aa118ab)
mutants-2,both,signoff run --only lock design bench coverage mutants gatesim,not applicable,not applicable,not applicable,not applicable,not applicable,not applicable,commit aa118ab (faults in the BIST run); design 14 of 14 each; bench 15 and 16 runs pass; gatesim 24 of 24 each; coverage 100% lines and branches; mutants 28 of 30 and 17 of 20 (tile) and 28 of 30 and 20 of 20 (cluster); runs/mutants.rst
release-4,both,signoff run --release on the hand-offs of clean-1,+8.1 (tile) +16.6 (cluster),not applicable,+10.2 (tile) +16.3 (cluster),not applicable,pass,6209.4 (tile) 4892.2 (cluster),commit a1464ad; SIGNOFF PASS at both levels (30 passed each; 16 min 48 s and 27 min 38 s); that commit's SRAM models failed the Icarus checks in CI (scripts/xcheck.sh and scripts/fill_latency.sh); superseded by release-5
mutants-3,both,signoff run --only lock design bench coverage mutants gatesim,not applicable,not applicable,not applicable,not applicable,not applicable,not applicable,commit 17cefb2 (fault mode in plain Verilog); the same figures as mutants-2
own-checks-15,both,OWN_CHECKS_ONLY=1 scripts/signoff.sh on the hand-offs and sign-off runs of clean-1,not read,not read,not read,not read,not read,not read,commit 17cefb2; 14 of 14 passed in 5 min 30 s
release-5,both,signoff run --release on the hand-offs of clean-1,+8.1 (tile) +16.6 (cluster),not applicable,+10.2 (tile) +16.3 (cluster),not applicable,pass,6209.4 (tile) 4892.2 (cluster),commit 17cefb2; release 1.0; SIGNOFF PASS at both levels (30 passed each); tile 16 min 11 s on -j 4 and cluster 27 min 40 s on -j 8 side by side; .ci/run on 17cefb2 9 of 9 in 8 min 34 s; runs/release.rst
gcd-ref-1,gcd,the flow's own gcd design on ASAP7 (stock configuration) through 6_final.gds,not read,not read,not read,not read,not judged,not read,reference for the layout measurement: scripts/layout_gaps.py found 8 M3.S.2 markers beside 56 grid pads of 90 x 34 nm and 0 after flow/gds_pads.py; no other marker
clean-2,both,make signoff from an empty build/ (stages kept across one stop and one rerun of the cluster's ECO),+15.0 (cluster SS; tile +8.1),0.0,+17.1 (cluster FF; tile +10.2),0,0,6209.4 (tile) 4892.2 (cluster),commits 6582b75 to 76ef888 on the 2.6 GHz machine; tile hand-off 1 h 35 min after synthesis with views byte-identical to the committed ones; cluster ECO 94 swaps and no cell; the first ECO was killed by memory exhaustion from two whole-deck probes beside it and was run again; SIGNOFF PASS on layout.gds at both levels (tile 1521 s; cluster 2122 s); runs/layout_rules.rst
layout-gaps-1,both,scripts/layout_gaps.py over the whole die of final.gds and layout.gds,not applicable,not applicable,not applicable,not applicable,M3.S.2: 1555 (tile stream) 8035 (cluster stream); 0 on both hand-off layouts,not applicable,hand-offs of clean-2; pins counted as metal; M7.W.3 0 on the cluster with 0.032 um pins; tile 47 s and cluster 157 s in own-checks-16
check-faults-layout-1,both,CHECK_FAULTS_ONLY=layout scripts/check_faults.sh on the hand-off layouts of clean-2,not applicable,not applicable,not applicable,not applicable,not applicable,not applicable,both planted faults caught: FAIL M7.W.3 1 (cluster pin widened to 0.064 um) and FAIL M2.S.2 1 (tile tip 20 nm from a side); runs/own_checks.rst
own-checks-16,both,scripts/signoff.sh own on the hand-offs and sign-off runs of clean-2,+8.1 (flat SS),not read,+10.2 (flat FF),not applicable,0 (layout_gaps),not read,18 of 18 in the tally (both levels' verdicts and 16 project checks); IR sums 2.19% and 2.21%
ci-clean-3,both,.ci/run in a clean clone of commit 4114b03 with an empty HOME,not applicable,not applicable,not applicable,not applicable,not applicable,not applicable,11 of 11 passed in 914 s beside two sign-off runs
release-6,both,signoff run --release on the hand-offs of clean-2 (layout.gds),+8.1 (tile) +15.0 (cluster),not applicable,+10.2 (tile) +17.1 (cluster),not applicable,pass,6209.4 (tile) 4892.2 (cluster),release 1.1; tile on commit f9ccfb7 (about 21 min on -j 4) and cluster on commit 76ef888 (about 46 min on -j 8 beside other runs); SIGNOFF PASS at both levels (30 passed each); nothing failed under the tool: rows of drc; runs/release.rst
drc-seed4-1,mxu_cluster,signoff run --only drc --seed 4 on the cluster's hand-off layout of clean-2,not applicable,not applicable,not applicable,not applicable,0 judged (182273 stock markers),not applicable,246 of 1230 windows; 3 of 3 items passed in 4618 s beside other runs; SIGNOFF PARTIAL as --only gives; which windows the seed draws was not read
