proc hold_slacks {} {
  set slacks {}
  foreach corner [sta::scenes] {
    lappend slacks [format "%s %.1f ps" $corner [sta::worst_slack -corner $corner -min]]
  }
  return [join $slacks ", "]
}

set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_before [sta::worst_slack -min]
# with ECO_SKEW_LIMIT set, clock leaves of setup endpoints within the margin
# may get a buffer (flow/eco_skew.tcl), so the step goes on even with hold met
set skew_limit [env_var_or_empty ECO_SKEW_LIMIT]
# likewise with ECO_REPEATER_DELAY set, for repeaters on the long wires of
# setup paths within the margin (flow/eco_repeaters.tcl)
set repeater_delay [env_var_or_empty ECO_REPEATER_DELAY]
if {$hold_before >= $hold_margin && $skew_limit eq "" && $repeater_delay eq ""} {
  puts [format "eco: hold %.1f ps meets the %s ps margin, no hold repair" $hold_before $hold_margin]
  return
}
puts "eco: hold before repair, [hold_slacks]"

remove_fillers
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# set the global router's layer range again, since the database keeps the
# hooks' layer adjustments but only the last signal range, which the
# cluster's detailed route lowered to M7 (its global route had M8 at no capacity)
set global_layers [env_var_or_empty ECO_GLOBAL_ROUTE_LAYERS]
if {$global_layers eq ""} {
  set global_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set_routing_layers -signal $global_layers

# an incremental global route gives the changed nets new guides, and without
# it the resizer's edits on the routed tile crashed in the global router's callback
global_route -start_incremental

# repeaters first, since they change the arrivals that the skew step reads
if {$repeater_delay ne ""} {
  source $::env(PROJECT_DIR)/flow/eco_repeaters.tcl
  eco_repeaters_run $margin $repeater_delay $::env(ECO_REPEATER_CELL)
}

# useful skew on the leaves of setup endpoints within the margin, ahead of the
# hold repair, which then sees the leaves' new arrivals
if {$skew_limit ne ""} {
  source $::env(PROJECT_DIR)/flow/eco_skew.tcl
  eco_skew_run $::env(ECO_SETUP_MARGIN) $skew_limit $hold_margin 2
}

# hold repair
set_dont_use $::env(DONT_USE_CELLS)
# the resizer counts a pass for each endpoint it tries and reads the limit
# only after a sweep of all of them, so the limit ends the repair after the
# first sweep that passes it, where it would otherwise try endpoints that it
# cannot mend again and again (flow/hold_mend.tcl); what it leaves is mended below
repair_timing -hold -hold_margin $hold_margin -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes 2000 -verbose
puts "eco: hold after repair, [hold_slacks] (parasitics of new nets estimated)"
set hold_after [sta::worst_slack -min]
if {$hold_after < $hold_margin} {
  source $::env(PROJECT_DIR)/flow/hold_mend.tcl
  set mends [hold_mend $hold_margin 4 eco_hold_mend]
  set hold_after [sta::worst_slack -min]
  puts "eco: $mends delay cells added where the repair stopped short, [hold_slacks]"
}
if {$hold_after < $hold_margin} {
  error [format "eco: hold repair stopped at %.1f ps, short of the %s ps margin" $hold_after $hold_margin]
}

set changed {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    dict set changed $name $inst
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}

# legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# reroute changed nets
set nets {}
foreach inst [dict values $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: $added cells added, [dict size $changed] cells placed, [dict size $nets] nets rerouted"

# How the level is routed again (ECO_REROUTE_ALL):
# - 1: every signal wire goes, and the detailed router routes the level again
#   from its guides. On the cluster the incremental route of cluster-eco-2 met
#   DRT-1231 twice on nets that the repair had not touched, and once those
#   were cleared it stopped at 573 markers, 456 of them on clock wires near
#   the clock gates; that ECO's skew step had put buffers on clock leaves,
#   which later ECOs (cluster-eco-9) no longer do.
# - incremental-first: the touched nets alone are routed, within
#   ECO_INCREMENTAL_ITERATIONS iterations; if markers remain, every signal
#   wire goes and the level is routed again as with 1. A full route of the
#   cluster took 80 min on 14 threads (cluster-eco-9); the tile's incremental
#   route of 164 nets took 68 min on 10 threads (tile-eco-6), most of it in the
#   router's first iteration, which visits the whole level.
# - anything else: the touched nets alone, with the router's own iteration limit.
proc eco_destroy_all_wires {block} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

set reroute_mode [env_var_or_empty ECO_REROUTE_ALL]
if {$reroute_mode eq "1"} {
  puts "eco: every signal wire destroyed ([eco_destroy_all_wires $block] nets), the level is routed again from its guides"
}

# detailed route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set cores [env_var_or_empty ECO_ROUTE_CORES]
if {$cores eq ""} {
  set cores $::env(NUM_CORES)
}
set_thread_count $cores
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_hold_route_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1

# one detailed route; on DRT-1231 (a pin without access point, on a net that
# the repair did not touch), that net's wire is destroyed as well and the
# route runs again, a few times at most
proc eco_detailed_route {block route_args} {
  set retries [env_var_or_empty ECO_ROUTE_RETRIES]
  if {$retries eq ""} {
    set retries 2
  }
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0} {
      error "eco: detailed route failed: $message"
    }
    if {$attempt >= $retries} {
      error "eco: detailed route still stops with DRT-1231 after $retries reroutes"
    }
    set cleared {}
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      } else {
        set net [[$block findBTerm $pin] getNet]
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend cleared [$net getName]
    }
    puts "eco: DRT-1231 on [llength $cleared] pins, rerouting nets [join [lsort -unique $cleared] {, }]"
  }
  return [drt::detailed_route_num_drvs]
}

if {$reroute_mode eq "incremental-first"} {
  set iterations [env_var_or_empty ECO_INCREMENTAL_ITERATIONS]
  if {$iterations eq ""} {
    set iterations 20
  }
  set violations [eco_detailed_route $block [concat $route_args -droute_end_iter $iterations]]
  puts "eco: incremental detailed route ends with $violations violations after at most $iterations iterations"
  if {$violations > 0} {
    puts "eco: every signal wire destroyed ([eco_destroy_all_wires $block] nets), the level is routed again from its guides"
    set full_args $route_args
    append_env_var full_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    set violations [eco_detailed_route $block $full_args]
  }
} else {
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set violations [eco_detailed_route $block $route_args]
}

puts "eco: detailed route ends with $violations violations"
if {$violations > 0} {
  error "eco: detailed route left $violations violations, see $::env(REPORTS_DIR)/eco_hold_route_drc.rpt"
}
if {![design_is_routed]} {
  error "eco: detailed route left unrouted nets"
}

# fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
