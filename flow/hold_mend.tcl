# Hold endpoints that repair_timing leaves short of a margin (RSZ-0064) get
# a delay cell by hand. The resizer backs out its own buffer whenever the
# driver's slew grows by more than a fifth, or the design's worst setup slack
# moves while it is below the setup margin; on a routed level with a few
# setup paths inside that margin, it can then try the same endpoint for
# thousands of passes without a change (cluster-grt-15).
#
# Each round takes the worst hold path of every endpoint under the target,
# walks back from the endpoint to the launching register, and puts a delay
# cell ahead of the first cell input whose setup slack at every corner pays
# for it, beside that pin. The endpoint's own D pin is often shared with a
# port path with no setup to spare, so the walk goes further back. The two
# nets that each insertion changes are estimated again; every other net keeps
# the parasitics that the session read. Legalization and routing are the
# caller's.
#
# Returns the number of cells added.
proc hold_mend {target rounds prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  unset_dont_use [get_lib_cells {HB2xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
  set mended 0
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $target -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      break
    }
    # the path objects go stale once slacks are queried, so pins are read first
    set ends {}
    foreach path $paths {
      set pins [[$path path] pins]
      if {[lindex $pins end] eq [$path pin]} {
        set pins [lreverse $pins]
      }
      lappend ends [list [expr {[$path slack] * 1e12}] $pins]
    }
    set chosen {}
    foreach end $ends {
      lassign $end slack pins
      set need [expr {$target - $slack}]
      # the cell's delay at SS is about twice what it adds at FF, so the
      # input it goes ahead of keeps that much setup slack
      if {$need > 25} {
        set cell HB4xp67_ASAP7_75t_R
        set guard 140
      } else {
        set cell HB2xp67_ASAP7_75t_R
        set guard 75
      }
      foreach pin $pins {
        if {[regexp {/(CLK|clk)$} [get_full_name $pin]]} {
          break
        }
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        if {[get_property $pin slack_max] >= $guard} {
          dict set chosen $pin $cell
          break
        }
      }
    }
    if {[dict size $chosen] == 0} {
      break
    }
    dict for {pin cell} $chosen {
      set db_pin [lindex [sta::sta_to_db_pin $pin] 0]
      set old_net [get_nets -of_objects $pin]
      set box [$db_pin getBBox]
      set name ${prefix}_$mended
      insert_buffer -load_pins $pin -buffer_cell $cell \
        -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
      # the new names get a number appended, so the new net is read from the pin
      est::estimate_parasitic_net $old_net
      est::estimate_parasitic_net [get_nets -of_objects $pin]
      incr mended
    }
    puts [format "hold_mend: round %d, %d endpoints under %s ps, %d delay cells, hold now %.1f ps, setup %.1f ps" \
      $round [llength $ends] $target [dict size $chosen] [sta::worst_slack -min] [sta::worst_slack -max]]
  }
  return $mended
}
