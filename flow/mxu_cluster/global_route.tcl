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
