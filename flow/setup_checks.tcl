# OpenSTA passes no edge through a clock gate whose test enable is held high,
# so in shift it leaves the gated registers untimed; sign-off times them
proc behind_open_gate {cell} {
  if {$cell eq "" || [get_pins -quiet [get_full_name $cell]/CLK] eq ""} {
    return 0
  }
  set net [get_nets -quiet -of_objects [get_pins [get_full_name $cell]/CLK]]
  for {set depth 0} {$net ne "" && $depth < 20} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return 0
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return 0
}

# so are the endpoints whose data comes only from such registers
proc fed_by_open_gates {endpoint is_port} {
  if {!$is_port && [behind_open_gate [lindex [get_cells -of_objects $endpoint] 0]]} {
    return 1
  }
  set starts [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs all]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    set cell [get_cells -quiet -of_objects $start]
    if {$cell eq "" || ![behind_open_gate [lindex $cell 0]]} {
      return 0
    }
  }
  return 1
}

# a scan output fed straight from a hardened block's scan output, whose
# timing view has no arc while the block's chains are tied low
proc tied_through_blocks {port} {
  set starts [get_fanin -to $port -startpoints_only -flat -trace_arcs all]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    set cell [lindex [get_cells -quiet -of_objects $start] 0]
    if {$cell eq "" || ![string match scan_out* [get_property $start lib_pin_name]]} {
      return 0
    }
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    if {$master eq "NULL" || ![$master isBlock]} {
      return 0
    }
  }
  return 1
}

# lines of one check_setup category, without its heading
proc setup_items {flag} {
  utl::teeStringBegin
  check_setup -verbose $flag
  set items {}
  foreach line [split [utl::teeStringEnd] \n] {
    set item [string trim $line]
    if {$item ne "" && ![string match "Warning:*" $item]} {
      lappend items $item
    }
  }
  return $items
}

# problems of the loaded constraints, after the cases that OpenSTA
# reports but that are no fault are taken out
proc setup_problems {label} {
  set problems {}
  foreach flag {-no_clock -multiple_clock -loops -generated_clocks -no_output_delay} {
    foreach item [setup_items $flag] {
      lappend problems "check_setup $flag: $item"
    }
  }

  # an asynchronous input has no input delay and is bounded by set_max_delay
  foreach port [setup_items -no_input_delay] {
    if {![llength [find_timing_paths -from [get_ports $port] -path_delay max]]} {
      lappend problems "input $port has neither an input delay nor a bound"
    }
  }

  set gated 0
  set tied 0
  foreach pin [setup_items -unconstrained_endpoints] {
    set endpoint [get_ports -quiet $pin]
    set is_port [expr {$endpoint ne ""}]
    if {!$is_port} {
      set endpoint [get_pins $pin]
    }
    if {$is_port && [string match scan_out* $pin] && [tied_through_blocks $endpoint]} {
      incr tied
    } elseif {[fed_by_open_gates $endpoint $is_port]} {
      incr gated
    } elseif {![llength [find_timing_paths -to $endpoint -path_delay max]]} {
      lappend problems "unconstrained endpoint $pin"
    }
  }
  if {$gated} {
    puts "$label: $gated endpoints behind clock gates held open, left to sign-off"
  }
  if {$tied} {
    puts "$label: $tied scan outputs of hardened blocks whose views have no arc yet"
  }
  return $problems
}
