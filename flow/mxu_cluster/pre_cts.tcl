source $::env(PROJECT_DIR)/flow/pre_cts.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# the tree starts at the centre of the spine, clear of the activation pair,
# where the trunk from the port ends
set bottom_row 0
set top_row 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mxu_tile"} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set bottom_row [expr {max($bottom_row, [$box yMax])}]
    } else {
      set top_row [expr {min($top_row, [$box yMin])}]
    }
  }
}
set core [$block getCoreArea]
set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
set root_y [expr {($bottom_row + $top_row) / 2}]
foreach name {u_staging.u_activation_high.u_macro u_staging.u_activation_low.u_macro} {
  set box [[$block findInst $name] getBBox]
  if {$root_x >= [$box xMin] && $root_x <= [$box xMax] && $root_y >= [$box yMin] && $root_y <= [$box yMax]} {
    set root_y [expr {[$box yMax] + 2 * $dbu}]
  }
}

# the tiles' clock pins get a branch of their own after the tree, so that
# each tile's registers see the clock with the top's, and leave the net now
set ::tile_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "mxu_tile"} {
    lappend ::tile_clock_pins [[$iterm getInst] getName]
  }
}
foreach name $::tile_clock_pins {
  [[$block findInst $name] findITerm clk] disconnect
}

# a gate whose registers spread over more than 200 um (the BIST result bank,
# fed from every tile) is cloned, one copy for each part of its registers
# halved down to 120 um: its one tree across the spine arrived 112 ps after
# the mean, and every other tree was delayed to meet it (389 delay buffers)
source $::env(PROJECT_DIR)/flow/mxu_cluster/clock_trees.tcl
set clone_span [expr {200 * $dbu}]
set clone_part [expr {120 * $dbu}]
set wide {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend wide $inst
  }
}
set clones 0
foreach inst $wide {
  set net [[$inst findITerm GCLK] getNet]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $iterm]
  }
  if {[llength $points] < 2 || [gt_span $points] <= $clone_span} {
    continue
  }
  set groups [list $points]
  while {1} {
    set next {}
    foreach group $groups {
      if {[llength $group] > 1 && [gt_span $group] > $clone_part} {
        set next [concat $next [gt_halve $group]]
      } else {
        lappend next $group
      }
    }
    if {[llength $next] == [llength $groups]} {
      break
    }
    set groups $next
  }
  set part 0
  foreach group [lrange $groups 1 end] {
    incr part
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone$part"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$net getName]_clone$part"]
    [$clone findITerm GCLK] connect $clone_net
    foreach p $group {
      [lindex $p 2] disconnect
      [lindex $p 2] connect $clone_net
    }
    incr clones
  }
  puts [format "pre_cts: %s cloned for %d parts of its %d registers over %.0f um" [$inst getName] \
    [llength $groups] [llength $points] [expr {[gt_span $points] / double($dbu)}]]
}
puts "pre_cts: $clones clock gate clones"

# each clock gate stands at the centroid of its registers, so that the
# branch built through it is short and its arrival can be balanced after the tree
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads [lsearch -all -inline -not -exact [[[$inst findITerm GCLK] getNet] getITerms] [$inst findITerm GCLK]]
  if {![llength $loads]} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  $inst setLocation [expr {int($x / [llength $loads])}] [expr {int($y / [llength $loads])}]
  $inst setPlacementStatus PLACED
  incr gates
}
puts "pre_cts: $gates clock gates moved to the centroids of their registers"

set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clk_spine_root]
set spine_net [odb::dbNet_create $block clk_spine]
$spine_net setSigType CLOCK
set sinks [$clock_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $spine_net
}
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $spine_net
$root setLocation [expr {int($root_x)}] [expr {int($root_y)}]
$root setPlacementStatus PLACED
detailed_placement
set box [$root getBBox]
puts [format "pre_cts: tree root at (%.2f %.2f), %d sinks" [expr {double([$box xMin]) / $dbu}] \
  [expr {double([$box yMin]) / $dbu}] [llength $sinks]]
