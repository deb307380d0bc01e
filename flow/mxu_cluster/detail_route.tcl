# signals stop at M7 (global_route.tcl gave the global router M8 at no capacity)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
