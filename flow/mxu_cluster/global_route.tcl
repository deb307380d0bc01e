# the global router shuts the top routing layer over a macro that obstructs
# the layer below it, so with M7 on top the tiles (M1 to M6 obstructed) kept
# M7 closed and the NoC nets overflowed round them; it gets M8 at no
# capacity, and detail_route.tcl stops signals at M7 again
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment M8 1.0
set_global_routing_layer_adjustment M7 0.0

# over the staging SRAMs M6 is the only horizontal layer, and the router
# already counts the grid's M6 straps (12% of the layer) as obstructions; at
# the platform's 0.25 the last 79 overflows stayed on M6 over the west and
# east bank pairs and on M4 in the gap between those pairs and the tiles
foreach layer {M4 M5 M6} {
  set_global_routing_layer_adjustment $layer 0.15
}

# hold moved by 30 ps between this repair and the extracted sign-off of the
# last route; at a 30 ps margin the repair stalled for 1,000 iterations on two
# scan inputs at +27.5 ps, so it keeps 25 ps
set ::env(HOLD_SLACK_MARGIN) 25

# the scan outputs were stitched after the ports were buffered, so each
# gets its buffer here, beside its pin
source $::env(PROJECT_DIR)/flow/scan_out_buffers.tcl
buffer_scan_outputs
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]

# The NoC and result ports sit on the north edge, and the skid and output
# registers in the spine's middle, 110 to 125 um below. The tiles' abstract
# leaves each tile's 2.16 um margin open on its west and east edges, and in
# the route before this one 40 port nets ran that distance on M3 there
# (36 ohm/um against M5's 19 and M7's 13): the port wire of noc_in_data[236],
# 4.7 kohm and 38 fF extracted, gave its port buffer 351 ps of slew at SS
# (limit 320). Beside the top-row tiles, over their height, the global
# router gets no M2 or M3, so that those runs go up to M5 or M7.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set reach [expr {round(2.9 * $dbu)}]
set strips 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mxu_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < ([$die yMin] + [$die yMax]) / 2} {
    continue
  }
  # from outside each vertical edge to just inside its open margin, across
  # the channel and out to the die's edge
  foreach {from to} [list [expr {[$box xMin] - 3 * $reach}] [expr {[$box xMin] + $reach}] \
      [expr {[$box xMax] - $reach}] [expr {[$box xMax] + 3 * $reach}]] {
    set from [expr {max($from, [$die xMin])}]
    set to [expr {min($to, [$die xMax])}]
    set region [list [expr {double($from) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double($to) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    foreach layer {M2 M3} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    incr strips
  }
}
if {$strips != 4} {
  error "global_route: found $strips edges of top-row tiles, not 4"
}

# Slew grew from this repair's estimate to extraction by up to 1.8 times on
# the spine's long nets to the tiles' pins, which run as buses on M6: at SS
# the inverter _28997_ drove job_data[11] (88 um) at 194 ps here and at
# 347 ps at sign-off (26 fF extracted against 17.5). For a 1.8 times growth
# to stay under the 320 ps limit the repair aims at 55% of it.
set ::env(SLEW_MARGIN) 45

# the NoC inputs' hold margin (noc_hold.tcl); post_global_route.tcl takes it off
source $::env(LEVEL_DIR)/noc_hold.tcl
noc_hold_margin_apply

# The resizer backs out a hold buffer whenever the driver's slew grows by more
# than a fifth or the design's worst setup slack moves while below the setup
# margin; both hold here (drivers of 0.6 to 1.1 fF, the egress below margin),
# and in cluster-grt-15 the hold repair went on for 2,400 passes after its TNS
# had last changed (pass 1,030, -737.2 ps), backing out each buffer it tried
# on u_bist.u_result.q[69]. The flow's repair_timing_helper gets a pass limit
# of 1,500. The resizer counts a pass for each endpoint it tries and reads the
# limit only after a whole sweep, so the repair ends after its first sweep of
# the 4,319 endpoints (cluster-grt-16: 82 min, the same worst endpoint at
# -14.9 ps). Hold left below the margin goes to the ECO on extracted
# parasitics (flow/eco_hold.tcl), which mends what the resizer leaves.
if {[info commands ::orfs_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::orfs_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::orfs_repair_timing_helper -max_passes 1500 {*}$args
  }
}
