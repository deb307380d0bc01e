# Useful skew on the routed level: a clock leaf whose registers capture
# setup paths within the ECO's margin, and whose own launches and hold leave
# room for it, gets one buffer after its driver, so that its registers are
# clocked later. Sourced by eco.tcl ahead of the threshold swaps when
# ECO_SKEW_LIMIT is set: the most, in ps, by which a leaf's registers may
# then lie after the mean clock arrival of the level's registers at any
# corner (the sign-off clock check holds registers on port paths within 44 ps
# of the mean, measured at the midpoint of their early and late arrivals).
#
# Why: a port's budget counts from a reference register's late arrival, and a
# capture register at the mean catches it at its early one, so each port
# path pays the derate across the whole insertion (runs/cluster_route.rst,
# cluster-grt-16). A later leaf gives the capture that time back, out of the
# slack of what its registers launch.
#
# The buffer's shift is bounded ahead, and the leaf is read again after it:
# beyond the limit the step stops with an error. The new nets are estimated;
# every other net keeps the parasitics read. Placement and routing of the
# buffers are the caller's (eco_hold.tcl). Offsets are read, as sign-off
# reads them, at the midpoint of each register's early and late arrival.

proc eco_skew_arrival {scene pin} {
  sta::redirect_string_begin
  report_arrival -scene $scene $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# midpoint arrival of every register clocked by clk, and their mean, a scene each
proc eco_skew_means {} {
  set means {}
  foreach scene [sta::scenes] {
    set count 0
    set sum 0.0
    foreach pin [get_pins -hierarchical */CLK] {
      if {![string match *DF* [get_property [$pin instance] ref_name]]} {
        continue
      }
      set arrival [eco_skew_arrival $scene $pin]
      if {$arrival eq ""} {
        continue
      }
      incr count
      set sum [expr {$sum + $arrival}]
    }
    if {$count == 0} {
      error "eco_skew: no register clocked by clk in scene $scene"
    }
    dict set means $scene [expr {$sum / $count}]
  }
  return $means
}

# worst offset of the leaf's registers after the mean, a scene each
proc eco_skew_offsets {clock_pins means} {
  set offsets {}
  foreach scene [dict keys $means] {
    set worst -1e9
    foreach pin $clock_pins {
      set arrival [eco_skew_arrival $scene $pin]
      if {$arrival eq ""} {
        error "eco_skew: no arrival at [get_full_name $pin] in scene $scene"
      }
      set worst [expr {max($worst, $arrival - [dict get $means $scene])}]
    }
    dict set offsets $scene $worst
  }
  return $offsets
}

proc eco_skew_max {offsets} {
  return [tcl::mathfunc::max {*}[dict values $offsets]]
}

# shifts taken ahead for a leaf not yet moved, and the last measured shift
# of each leaf moved (a leaf moved again is bounded by 1.25 times that)
set ::eco_skew_shift_slow 20.0
set ::eco_skew_shift_fast 12.0
set ::eco_skew_measured {}

proc eco_skew_run {margin limit hold_margin rounds} {
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set added [eco_skew_round $round $margin $limit $hold_margin]
    incr total $added
    if {$added == 0} {
      break
    }
  }
  # after buffers on clock nets the timer's incremental update crashed in the
  # next repair (pruneCrprArrivals, on cluster-grt-16's database); every delay
  # and arrival is found again instead
  sta::delays_invalid
  sta::arrivals_invalid
  return $total
}

proc eco_skew_round {round margin limit hold_margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell BUFx4f_ASAP7_75t_L
  set means [eco_skew_means]
  puts "eco_skew: mean register arrival [join [lmap {s m} $means {format "%s %.1f ps" $s $m}] {, }]"

  # setup endpoints within the margin on registers, grouped by clock leaf
  set ends {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
    lappend ends [list [$path pin] [expr {[$path slack] * 1e12}]]
  }
  set leaves {}
  foreach end $ends {
    lassign $end pin slack
    # output ports end paths too
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst eq "" || ![string match *DF* [get_property $inst ref_name]]} {
      continue
    }
    set clock_pin [get_pins -of_objects $inst -filter "name == CLK"]
    set net [get_full_name [get_nets -of_objects $clock_pin]]
    if {![dict exists $leaves $net] || $slack < [dict get $leaves $net]} {
      dict set leaves $net $slack
    }
  }
  puts "eco_skew: [llength $ends] setup endpoints within $margin ps, on [dict size $leaves] register leaves"

  set added 0
  dict for {net_name worst} $leaves {
    set net [get_nets $net_name]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    # only leaves that clock registers alone
    set clock_pins {}
    set plain 1
    foreach load $loads {
      if {[get_property $load lib_pin_name] ne "CLK" || ![string match *DF* [get_property [get_cells -of_objects $load] ref_name]]} {
        set plain 0
        break
      }
      lappend clock_pins $load
    }
    if {!$plain || [llength $drivers] != 1} {
      puts "eco_skew: $net_name left as it is (not a leaf of registers alone)"
      continue
    }
    # what the leaf's registers launch, and the hold of what they capture
    set launch 1e9
    set capture_hold 1e9
    foreach clock_pin $clock_pins {
      set inst [get_cells -of_objects $clock_pin]
      foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack ne ""} {
          set launch [expr {min($launch, $slack)}]
        }
      }
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
          continue
        }
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && $slack ne ""} {
          set capture_hold [expr {min($capture_hold, $slack)}]
        }
      }
    }
    # the buffer's shift is bounded ahead (a BUFx4f_ASAP7_75t_L on a leaf of
    # up to eight registers moved them 10.0 to 16.8 ps at SS on placement
    # parasitics of cluster-grt-16's database), since taking a clock buffer out again left the timer's
    # state broken (a crash in the next slack query)
    set before [eco_skew_offsets $clock_pins $means]
    set offset_before [eco_skew_max $before]
    if {[dict exists $::eco_skew_measured $net_name]} {
      lassign [dict get $::eco_skew_measured $net_name] shift_slow shift_fast
      set shift_slow [expr {1.25 * $shift_slow}]
      set shift_fast [expr {1.25 * $shift_fast}]
    } else {
      set shift_slow $::eco_skew_shift_slow
      set shift_fast $::eco_skew_shift_fast
    }
    set reason ""
    if {$offset_before + $shift_slow > $limit} {
      set reason [format "its registers lie %.1f ps after the mean" $offset_before]
    } elseif {$launch - $shift_slow < $margin} {
      set reason [format "its launches have %.1f ps" $launch]
    } elseif {$capture_hold - $shift_fast < $hold_margin} {
      set reason [format "its captures' hold is %.1f ps" $capture_hold]
    }
    if {$reason ne ""} {
      puts [format "eco_skew: %s (worst %.1f ps, %d registers) left as it is: %s" $net_name $worst [llength $clock_pins] $reason]
      continue
    }
    set driver_db [lindex [sta::sta_to_db_pin $drivers] 0]
    set box [$driver_db getBBox]
    set name eco_skew_${round}_$added
    insert_buffer -net $net -buffer_cell $cell \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    est::estimate_parasitic_net $net
    est::estimate_parasitic_net [get_nets -of_objects [lindex $clock_pins 0]]
    set after [eco_skew_offsets $clock_pins $means]
    set offset_after [eco_skew_max $after]
    set shift [tcl::mathfunc::max {*}[lmap scene [dict keys $after] {expr {[dict get $after $scene] - [dict get $before $scene]}}]]
    set new_name [get_full_name [get_nets -of_objects [lindex $clock_pins 0]]]
    dict set ::eco_skew_measured $new_name [list \
      [expr {[dict get $after slow] - [dict get $before slow]}] [expr {[dict get $after fast] - [dict get $before fast]}]]
    if {$offset_after > $limit} {
      error [format "eco_skew: %s moved %.1f ps, to %.1f ps after the mean, beyond the %s ps limit" $net_name $shift $offset_after $limit]
    }
    if {$shift > $shift_slow} {
      puts [format "eco_skew: warning, %s moved %.1f ps, more than the %.1f ps taken ahead" $net_name $shift $shift_slow]
    }
    incr added
    puts [format "eco_skew: %s (worst %.1f ps, %d registers) clocked %.1f ps later, %.1f ps after the mean; launches %.1f ps, captures' hold %.1f ps" \
      $net_name $worst [llength $clock_pins] $shift $offset_after $launch $capture_hold]
  }
  puts [format "eco_skew: round %d, %d leaves clocked later, setup now %.1f ps, hold %.1f ps" $round $added \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  return $added
}
