# routing capacity by layer
# M2 carries most cell pins, and its end-of-line rules cost the detailed router
# most of its repairs, so global routing leaves it half its tracks and moves
# the rest of the demand up
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
foreach layer $::env(UPPER_ROUTING_LAYERS) {
  set_global_routing_layer_adjustment $layer 0.15
}

# the scan outputs were stitched after the ports were buffered, so each gets
# its buffer here, beside its pin, and the tile routes once with them
source $::env(PROJECT_DIR)/flow/scan_out_buffers.tcl
buffer_scan_outputs
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]

# the repair after global route gets its own hold margin where the level sets one
if {[env_var_or_empty GRT_HOLD_SLACK_MARGIN] ne ""} {
  set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
}

# and its own slew margin (the share of the limit kept free, in %)
if {[env_var_or_empty GRT_SLEW_MARGIN] ne ""} {
  set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
}
