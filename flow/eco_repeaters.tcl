# Repeaters on the routed level: a net on a setup path within the ECO's
# margin whose wire takes more than the given delay to a load gets a buffer
# halfway between its driver and the centroid of its far loads, which it then
# drives. A midpoint over a macro moves to the macro's nearest edge. The
# case in point is the enable of the egress registers, which crosses the spine
# SRAM of staging bank 2 with no buffer (75 ps of wire, 227 ps of slew at its
# far loads, on the extraction of cluster-drt-5).
#
# Each round reads the paths again, so a repeater's own long net can get one
# in the next round.
#
# A repeater is kept only where the worst slack of the endpoints through the
# net improves; the new nets are estimated, every other net keeps the
# parasitics read. Placement and routing are the caller's (eco_hold.tcl).

proc eco_repeaters_arrival {pin} {
  set worst -1e30
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# a point over a macro moves to the nearest of its edges, a micron outside
proc eco_repeaters_clear {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set moves [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $dbu}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $dbu}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $dbu}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $dbu}]]]
    lassign [lindex [lsort -index 0 -real $moves] 0] distance x y
    return [list $x $y [$inst getName]]
  }
  return [list $x $y ""]
}

proc eco_repeaters_worst {ends} {
  set worst 1e30
  foreach pin $ends {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

proc eco_repeaters_candidates {margin wire_delay done} {
  # the path objects go stale once arrivals are read, so their pins come first
  set paths {}
  foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
    lappend paths [[$end path] pins]
  }
  set candidates {}
  foreach pins $paths {
    set driver ""
    # the path lists its pins from the endpoint back
    foreach pin [lreverse $pins] {
      # a port's net crosses the tiles, where no repeater can stand
      if {[string first / [get_full_name $pin]] < 0} {
        set driver ""
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
        continue
      }
      if {$driver eq ""} {
        continue
      }
      set net [get_nets -of_objects $pin]
      set delay [expr {[eco_repeaters_arrival $pin] - [eco_repeaters_arrival $driver]}]
      set name [get_full_name $net]
      if {$delay > $wire_delay && ![dict exists $done $name]
          && (![dict exists $candidates $name] || [lindex [dict get $candidates $name] 0] < $delay)} {
        dict set candidates $name [list $delay $net]
      }
      set driver ""
    }
  }
  puts "eco_repeaters: [llength $paths] endpoints within $margin ps, [dict size $candidates] nets with more than $wire_delay ps of wire"
  set order {}
  dict for {name entry} $candidates {
    lappend order [list $name {*}$entry]
  }
  return [lsort -index 1 -real -decreasing $order]
}

proc eco_repeaters_run {margin wire_delay cell {rounds 3}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set done {}
  for {set round 0} {$round < $rounds} {incr round} {
    set candidates [eco_repeaters_candidates $margin $wire_delay $done]
    if {[llength $candidates] == 0} {
      break
    }
    foreach entry $candidates {
      lassign $entry name delay net
      dict set done $name 1
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        continue
      }
      set driver_arrival [eco_repeaters_arrival $driver]
      set driver_inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      set far {}
      set sum_x 0.0
      set sum_y 0.0
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[eco_repeaters_arrival $load] - $driver_arrival < $delay / 2.0} {
          continue
        }
        set box [[$block findInst [get_full_name [get_cells -of_objects $load]]] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        lappend far $load
      }
      set box [$driver_inst getBBox]
      set x [expr {(([$box xMin] + [$box xMax]) / 2.0 + $sum_x / [llength $far]) / 2.0}]
      set y [expr {(([$box yMin] + [$box yMax]) / 2.0 + $sum_y / [llength $far]) / 2.0}]
      lassign [eco_repeaters_clear $x $y] x y macro
      if {$macro ne ""} {
        puts "eco_repeaters: $name, its midpoint lies over $macro, the repeater goes to the macro's nearest edge"
      }

      # endpoints through the net, before and after
      set through {}
      foreach end [find_timing_paths -through $net -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
        lappend through [[$end path] pin]
      }
      set before [eco_repeaters_worst $through]
      set buffer_name eco_repeater_$added
      insert_buffer -load_pins $far -buffer_cell $cell \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      est::estimate_parasitic_net $net
      set new_net [get_nets -of_objects [lindex $far 0]]
      est::estimate_parasitic_net $new_net
      dict set done [get_full_name $new_net] 1
      set after [eco_repeaters_worst $through]
      puts [format "eco_repeaters: round %d, %s, %.1f ps of wire to %d of its loads, repeater at (%.1f, %.1f), worst slack through it %.1f -> %.1f ps" \
        $round $name $delay [llength $far] [expr {$x / $dbu}] [expr {$y / $dbu}] $before $after]

      # undone by hand: remove_buffers with an unmatched argument strips every buffer
      if {$after <= $before} {
        set db_net [$block findNet [get_full_name $net]]
        set db_new_net [$block findNet [get_full_name $new_net]]
        foreach load $far {
          set iterm [$block findITerm [get_full_name $load]]
          $iterm disconnect
          $iterm connect $db_net
        }
        odb::dbInst_destroy [$block findInst [get_full_name [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction == output"]]]]
        odb::dbNet_destroy $db_new_net
        est::estimate_parasitic_net $net
        puts "eco_repeaters: $name, repeater taken out again, it did not help"
        continue
      }
      incr added
    }
  }
  puts [format "eco_repeaters: %d repeaters, setup now %.1f ps" $added [sta::worst_slack -max]]
  return $added
}
