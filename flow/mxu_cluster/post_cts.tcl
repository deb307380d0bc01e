set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
source $::env(TILE_VIEWS)/mxu_tile_slow_latency.tcl

# the register trees built again and the gated ones balanced against the free
# one, before anything is timed against their mean
source $::env(PROJECT_DIR)/flow/mxu_cluster/clock_trees.tcl
clock_trees_rebuild

proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc clock_net_of {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# tile branch from the end of the trunk, one buffer a tile halfway to its pin
set spine_root [$block findInst clk_spine_root]
set trunk_end [[$spine_root findITerm A] getNet]
set root_box [$spine_root getBBox]
set tile_root [odb::dbInst_create $block $buffer clk_tile_root]
set tiles_net [clock_net_of clk_tiles]
[$tile_root findITerm A] connect $trunk_end
[$tile_root findITerm Y] connect $tiles_net
place_at $tile_root [$root_box xMin] [expr {[$root_box yMin] + 0.27 * $dbu}]
foreach name $::tile_clock_pins {
  set pin [[[$block findInst $name] findITerm clk] getBBox]
  set tile_buffer [odb::dbInst_create $block $buffer clk_tile_$name]
  set tile_net [clock_net_of clk_$name]
  [$tile_buffer findITerm A] connect $tiles_net
  [$tile_buffer findITerm Y] connect $tile_net
  [[$block findInst $name] findITerm clk] connect $tile_net
  place_at $tile_buffer [expr {([$root_box xMin] + [$pin xMin]) / 2}] [expr {([$root_box yMin] + [$pin yMin]) / 2}]
}
detailed_placement

# the tiles' registers run $tile_latency(slow) ps behind their clock pins; a
# short chain of buffers after the spine root or after the tile root brings
# the tiles' registers to the top's mean arrival, within 15 ps
proc register_mean {} {
  set count 0
  set sum 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match *DF* [get_property [$pin instance] ref_name]]} {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "INF" && $arrival ne ""} {
        incr count
        set sum [expr {$sum + $arrival}]
      }
    }
  }
  return [expr {$sum / $count}]
}
proc tile_pin_mean {} {
  set sum 0.0
  foreach name $::tile_clock_pins {
    set sum [expr {$sum + [get_property [get_pins $name/clk] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $::tile_clock_pins]}]
}
proc delay_after {driver name} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] $name]
  set output [$driver findITerm Y]
  set loads [$output getNet]
  set net [clock_net_of ${name}_in]
  $output disconnect
  $output connect $net
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $loads
  set box [$driver getBBox]
  place_at $cell [$box xMin] [expr {[$box yMin] - 0.27 * [$block getDbUnitsPerMicron]}]
  detailed_placement
}

set delays 0
while {1} {
  estimate_parasitics -placement
  set error [expr {[register_mean] - [tile_pin_mean] - $tile_latency(slow)}]
  puts [format "post_cts: %d delay cells, registers %.1f ps, tile pins %.1f ps, tile registers %+.1f ps from the top's" \
    $delays [register_mean] [tile_pin_mean] [expr {-$error}]]
  if {abs($error) <= 15 || $delays >= 16} {
    break
  }
  if {$error < 0} {
    delay_after $spine_root clk_spine_delay_$delays
  } else {
    delay_after $tile_root clk_tile_delay_$delays
  }
  incr delays
}
if {abs($error) > 15} {
  error "post_cts: the tiles' registers stay [format %+.1f [expr {-$error}]] ps from the top's"
}

# staging SRAMs: each gets a buffer of its own beside its clock pin, fed from
# the input of the nearest register leaf, so that the wire from a leaf across
# the spine does not make it trail the registers
foreach entry $::sram_clock_pins {
  set name [lindex $entry 0]
  set iterm [[$block findInst $name] findITerm clk]
  set pin [$iterm getBBox]
  set best ""
  set best_distance 1e12
  foreach leaf [$block getInsts] {
    if {![string match clkbuf_gt_regs_leaf_* [$leaf getName]]} {
      continue
    }
    set box [$leaf getBBox]
    set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "post_cts: no register leaf for $name"
  }
  set sram_buffer [odb::dbInst_create $block $buffer clk_sram_[string map {. _ [ _ ] _} $name]]
  set sram_net [clock_net_of clk_[string map {. _ [ _ ] _} $name]]
  [$sram_buffer findITerm A] connect [[$best findITerm A] getNet]
  [$sram_buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  place_at $sram_buffer [$pin xMin] [$pin yMin]
  puts [format "post_cts: %s clocked beside its pin from the input of %s, %.1f um away" $name [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}
set ::sram_clock_pins {}
detailed_placement

# the NoC inputs get the hold margin of the repair after global route here
# too (noc_hold.tcl), set after flow/post_cts.tcl has sourced the SDC again
# and taken off before 4_cts.sdc is written
source $::env(LEVEL_DIR)/noc_hold.tcl
if {[info commands ::orfs_repair_timing_helper_cts] eq ""} {
  rename ::repair_timing_helper ::orfs_repair_timing_helper_cts
  proc ::repair_timing_helper {args} {
    noc_hold_margin_apply
    ::orfs_repair_timing_helper_cts {*}$args
  }
}
source $::env(PROJECT_DIR)/flow/post_cts.tcl

# hold endpoints left by the repair (RSZ-0064) get a delay cell ahead of the
# input nearest the endpoint whose setup slack pays for it at SS; the D pin
# itself is often shared with a port path that has no slack to spare
set hold_target $::env(HOLD_SLACK_MARGIN)
set mended 0
for {set round 0} {$round < 6} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 500 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  # the path objects go stale once slacks are queried, so their pins are read first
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
    set need [expr {$hold_target - $slack}]
    if {$need > 25} {
      set cell HB4xp67_ASAP7_75t_R
      set guard 140
    } else {
      set cell HB2xp67_ASAP7_75t_R
      set guard 75
    }
    # from the endpoint back to the launching register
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
    # beside the pin, which on an SRAM lies far from the cell's origin
    set box [[lindex [sta::sta_to_db_pin $pin] 0] getBBox]
    insert_buffer -load_pins $pin -buffer_cell $cell \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
      -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended
    incr mended
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  estimate_parasitics -placement
  puts [format "post_cts: hold round %d, %d endpoints within %s ps, %d delay cells, hold now %.1f ps, setup %.1f ps" \
    $round [llength $ends] $hold_target [dict size $chosen] [sta::worst_slack -min] [sta::worst_slack -max]]
}
noc_hold_margin_remove
check_placement
