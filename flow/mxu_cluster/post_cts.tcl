set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set delay_cell [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
source $::env(TILE_VIEWS)/mxu_tile_slow_latency.tcl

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

# the tiles' registers run $tile_latency(slow) ps behind their clock pins, so
# the register tree is delayed until its mean arrival is that far behind the
# tiles' pins; the delay cells sit between the spine root and the tree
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

set tree_net [[$spine_root findITerm Y] getNet]
set delays 0
while {1} {
  estimate_parasitics -placement
  set error [expr {[register_mean] - [tile_pin_mean] - $tile_latency(slow)}]
  puts [format "post_cts: %d delay cells, registers %.1f ps, tile pins %.1f ps, tile registers %+.1f ps from the top's" \
    $delays [register_mean] [tile_pin_mean] [expr {-$error}]]
  if {$error > -15 || $delays >= 16} {
    break
  }
  set cell [odb::dbInst_create $block $delay_cell clk_spine_delay_$delays]
  set input_net [clock_net_of clk_spine_delayed_$delays]
  [$spine_root findITerm Y] disconnect
  [$spine_root findITerm Y] connect $input_net
  [$cell findITerm A] connect $input_net
  [$cell findITerm Y] connect $tree_net
  set tree_net $input_net
  place_at $cell [expr {[$root_box xMin] + ($delays + 1) * 0.5 * $dbu}] [$root_box yMin]
  detailed_placement
  incr delays
}
if {$error > 15} {
  puts "post_cts: tile registers lead the top's by [format %.1f $error] ps"
}

source $::env(PROJECT_DIR)/flow/post_cts.tcl
