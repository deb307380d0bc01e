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

# the scan outputs were stitched after the ports were buffered, so each
# gets its buffer here, beside its pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![string match scan_out* [$bterm getName]]} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {max([$box xMin], [$core xMin]) / double($dbu) + 1.0}]
  set y [expr {[$box yMin] / double($dbu)}]
  insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell BUFx4f_ASAP7_75t_R \
    -location [list $x $y] -buffer_name scan_out_buffer_$count -net_name scan_out_net_$count
  incr count
}
puts "global_route: $count scan outputs buffered"
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
