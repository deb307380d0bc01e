# The cluster's register trees, rebuilt after the tree builder (sourced by
# flow/mxu_cluster/post_cts.tcl; runs/cluster_clock_tree.rst).
#
# The builder lays an H-tree over each gated net's registers, and where its
# points fall on a staging SRAM the legalizer moves the buffers to the SRAM's
# edge, up to 135 um from the registers they clock (u_bist.u_result: 190.6 ps
# of clock-pin slew, slow corner, placement parasitics). Here each tree whose
# registers see more than clock_trees_select ps, and the free register tree
# below the builder's register root, is built again: its registers are
# halved, always along the longer side of their box and where the larger
# half's span is least, the same number of times everywhere, so that every
# register sees the same number of BUFx12f; each buffer stands at the centroid
# of what it drives, which for two halves is midway between them. Leaf nets of
# the builder's other trees that still exceed the threshold are split into
# groups fed in parallel. The builder's own balancing buffers (delaybuf_*)
# come out, and every tree, gated or free, is then delayed in front of its
# gate or root by BUFx4f until its registers' mean arrival is within
# clock_trees_tolerance of the latest tree's, so that port registers on every
# branch stand near the mean.
set ::gt_buffer BUFx12f_ASAP7_75t_L
set ::gt_delay_buffer BUFx4f_ASAP7_75t_L
# a leaf drives at most 14 registers within 25 um (box half-perimeter)
set ::gt_leaf_size 14
set ::gt_leaf_span 25
set ::clock_trees_select 45
# about half the delay of one BUFx4f at SS
set ::clock_trees_tolerance 8
set ::gt_count 0
set ::gt_trees 0
set ::gt_leaves 0
set ::gt_snapped 0
set ::gt_free_root ""

# registers and the builder's buffers below a gated clock net
proc gt_walk {net} {
  set sinks {}
  set buffers {}
  set nets {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match clkload* [$inst getName]]} {
      lappend buffers $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      lappend buffers $inst
      set out [$inst findITerm Y]
      set below [$out getNet]
      if {$below ne "NULL" && $below ne ""} {
        lappend nets $below
        lassign [gt_walk $below] s b n
        set sinks [concat $sinks $s]
        set buffers [concat $buffers $b]
        set nets [concat $nets $n]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return [list $sinks $buffers $nets]
}

proc gt_centre {points} {
  set x 0.0
  set y 0.0
  foreach p $points {
    set x [expr {$x + [lindex $p 0]}]
    set y [expr {$y + [lindex $p 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# split points {x y ...} in two along the longer side of their box, where the
# larger of the two halves' spans is least
proc gt_halve {points} {
  set xs [lsort -real [lmap p $points {lindex $p 0}]]
  set ys [lsort -real [lmap p $points {lindex $p 1}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set count [llength $sorted]
  if {$count < 2} {
    return [list $sorted {}]
  }
  # spans of each prefix and each suffix, in both axes
  set lo {1e18 1e18}
  set hi {-1e18 -1e18}
  set prefix {}
  foreach p $sorted {
    set lo [list [expr {min([lindex $lo 0], [lindex $p 0])}] [expr {min([lindex $lo 1], [lindex $p 1])}]]
    set hi [list [expr {max([lindex $hi 0], [lindex $p 0])}] [expr {max([lindex $hi 1], [lindex $p 1])}]]
    lappend prefix [expr {[lindex $hi 0] - [lindex $lo 0] + [lindex $hi 1] - [lindex $lo 1]}]
  }
  set lo {1e18 1e18}
  set hi {-1e18 -1e18}
  set suffix {}
  foreach p [lreverse $sorted] {
    set lo [list [expr {min([lindex $lo 0], [lindex $p 0])}] [expr {min([lindex $lo 1], [lindex $p 1])}]]
    set hi [list [expr {max([lindex $hi 0], [lindex $p 0])}] [expr {max([lindex $hi 1], [lindex $p 1])}]]
    lappend suffix [expr {[lindex $hi 0] - [lindex $lo 0] + [lindex $hi 1] - [lindex $lo 1]}]
  }
  set suffix [lreverse $suffix]
  # cuts within the middle half of the count keep the two halves' loads alike
  set best [expr {$count / 2}]
  set best_cost 1e18
  for {set cut [expr {max(1, $count / 4)}]} {$cut <= [expr {min($count - 1, 3 * $count / 4)}]} {incr cut} {
    set cost [expr {max([lindex $prefix [expr {$cut - 1}]], [lindex $suffix $cut])}]
    if {$cost < $best_cost} {
      set best $cut
      set best_cost $cost
    }
  }
  return [list [lrange $sorted 0 [expr {$best - 1}]] [lrange $sorted $best end]]
}

proc gt_span {points} {
  set xs [lsort -real [lmap p $points {lindex $p 0}]]
  set ys [lsort -real [lmap p $points {lindex $p 1}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# depth of halving at which every group of sinks (points {x y iterm}, in dbu)
# has at most the leaf size and span
proc gt_depth {points} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set depth 0
  set limit [expr {int(ceil(log(double([llength $points]) / $::gt_leaf_size) / log(2)))}]
  set groups [list $points]
  while {1} {
    set fits 1
    foreach group $groups {
      if {[llength $group] > $::gt_leaf_size || [gt_span $group] > $::gt_leaf_span * $dbu} {
        set fits 0
        break
      }
    }
    # one halving more than the count needs, at most, for the span
    if {$fits || $depth > $limit} {
      return $depth
    }
    set halves {}
    foreach group $groups {
      set halves [concat $halves [gt_halve $group]]
    }
    set groups [lmap group $halves {if {[llength $group]} {set group} else {continue}}]
    incr depth
  }
}

# whether a point (dbu) lies on a macro or within 2 um of one
proc gt_on_macro {at} {
  set block [ord::get_db_block]
  set halo [expr {2 * [$block getDbUnitsPerMicron]}]
  if {![info exists ::gt_macro_boxes]} {
    set ::gt_macro_boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::gt_macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      }
    }
  }
  lassign $at x y
  foreach box $::gt_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# builds the tree of a group of sinks, halved at the median $depth more times,
# so that every register sees the same number of buffers; returns its buffer,
# placed at the centroid of what it drives (midway between its two halves)
proc gt_build {points prefix depth} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::gt_buffer]
  set name ${prefix}_[expr {$depth == 0 ? "leaf_" : ""}]$::gt_count
  incr ::gt_count
  set buffer [odb::dbInst_create $block $master clkbuf_gt_$name]
  set net [odb::dbNet_create $block clknet_gt_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  if {$depth == 0} {
    foreach p $points {
      [lindex $p 2] connect $net
    }
    set at [gt_centre $points]
    incr ::gt_leaves
  } else {
    set children {}
    foreach half [gt_halve $points] {
      if {[llength $half] == 0} {
        continue
      }
      set child [gt_build $half $prefix [expr {$depth - 1}]]
      [$child findITerm A] connect $net
      set box [$child getBBox]
      lappend children [list [$box xMin] [$box yMin]]
    }
    set at [gt_centre $children]
    # a point on a macro would be legalized to its edge, off the way between
    # the halves; the buffer then stands at the nearer half's buffer instead
    if {[gt_on_macro $at]} {
      set best ""
      foreach child $children {
        set distance [expr {abs([lindex $child 0] - [lindex $at 0]) + abs([lindex $child 1] - [lindex $at 1])}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set at $child
        }
      }
      incr ::gt_snapped
    }
  }
  $buffer setLocation [expr {int([lindex $at 0])}] [expr {int([lindex $at 1])}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# rebuilds the tree below a clock net (a gate's output, or the net of the
# builder's register root); returns the number of registers
proc gt_rebuild {net prefix} {
  set block [ord::get_db_block]
  lassign [gt_walk $net] sinks buffers nets
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach below $nets {
    odb::dbNet_destroy $below
  }
  set points {}
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $iterm]
  }
  set depth [gt_depth $points]
  incr ::gt_trees
  set top [gt_build $points $prefix $depth]
  [$top findITerm A] connect $net
  # the net's driver (a weak gate, or the builder's root far off) moves
  # beside the top buffer, which stands midway between its two halves
  set box [$top getBBox]
  set driver [[$net getFirstOutput] getInst]
  $driver setLocation [expr {[$box xMin] - [[$driver getMaster] getWidth]}] [$box yMin]
  $driver setPlacementStatus PLACED
  puts [format "clock_trees: tree below %s rebuilt, %d registers under %d levels of buffers" [$net getName] [llength $sinks] [expr {$depth + 1}]]
  return [llength $sinks]
}

# one more buffer between a clock gate's clock input and its net
proc gt_delay {gate} {
  set block [ord::get_db_block]
  set clk [$gate findITerm CLK]
  if {$clk eq "NULL" || $clk eq ""} {
    set clk [$gate findITerm A]
  }
  set net [$clk getNet]
  set name [incr ::gt_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::gt_delay_buffer] clkbuf_gt_delay_$name]
  set feed [odb::dbNet_create $block clknet_gt_delay_$name]
  $feed setSigType CLOCK
  $clk disconnect
  $clk connect $feed
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $feed
  set box [$gate getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] + 270}]
  $buffer setPlacementStatus PLACED
}

# mean slow-corner arrival at the registers of each clock gate, and at all
# registers of the clock clk
proc gt_arrivals {} {
  set block [ord::get_db_block]
  set sum 0.0
  set count 0
  array set gate_sum {}
  array set gate_count {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [$pin instance]
    if {![string match *DF* [get_property $inst ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "INF" || $arrival eq ""} {
      continue
    }
    set net [[lindex [sta::sta_to_db_pin $pin] 0] getNet]
    set gate ""
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $driver eq ""} {
        break
      }
      set master [[[$driver getInst] getMaster] getName]
      if {[string match ICG* $master] || [[$driver getInst] getName] eq $::gt_free_root} {
        set gate [[$driver getInst] getName]
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {[$net getName] eq "reg_clk"} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
    if {$gate ne ""} {
      set gate_sum($gate) [expr {[info exists gate_sum($gate)] ? $gate_sum($gate) + $arrival : $arrival}]
      incr gate_count($gate)
    }
  }
  set result [list [expr {$sum / $count}]]
  foreach gate [lsort [array names gate_sum]] {
    lappend result $gate [expr {$gate_sum($gate) / $gate_count($gate)}]
  }
  return $result
}

# a leaf net of the builder's trees whose registers see more slew than the
# threshold is split into groups of at most the leaf span; the leaf buffer
# moves to the first group's centroid, and each other group gets a buffer of
# its own at its centroid, fed from the leaf buffer's input, so that every
# register keeps the number of buffers it had; returns the number of leaves split
proc gt_split_leaves {threshold} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::gt_buffer]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_*leaf* [$net getName]]} {
      continue
    }
    set driver ""
    set points {}
    set worst 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set inst [$iterm getInst]
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $iterm]
      set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if {$driver eq "" || [llength $points] == 0 || $worst <= $threshold \
          || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set groups [list $points]
    while {1} {
      set next {}
      set done 1
      foreach group $groups {
        if {[llength $group] > 1 && [gt_span $group] > $::gt_leaf_span * $dbu} {
          set next [concat $next [gt_halve $group]]
          set done 0
        } else {
          lappend next $group
        }
      }
      set groups $next
      if {$done} {
        break
      }
    }
    set input [[$driver findITerm A] getNet]
    set first 1
    foreach group $groups {
      set at [gt_centre $group]
      if {$first} {
        set buffer $driver
        set first 0
      } else {
        set name [incr ::gt_count]
        set buffer [odb::dbInst_create $block $master clkbuf_gt_split_$name]
        set leaf [odb::dbNet_create $block clknet_gt_split_leaf_$name]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $leaf
        foreach p $group {
          [lindex $p 2] disconnect
          [lindex $p 2] connect $leaf
        }
      }
      $buffer setLocation [expr {int([lindex $at 0])}] [expr {int([lindex $at 1])}]
      $buffer setPlacementStatus PLACED
    }
    puts [format "clock_trees: %s split in %d groups for %d registers (%.1f ps of slew)" [$net getName] [llength $groups] [llength $points] $worst]
    incr split
  }
  return $split
}

# a clock sink more than gt_repeat_span um from its buffer, where it is the
# net's only sink or a split group's buffer (a gate or a group left far from
# its leaf), is fed through BUFx12f repeaters along the way: on an unbuffered
# wire the delay is set by the wire, which does not scale with the corner as
# the tiles' buffered branches do, so a tree balanced at SS ran late at FF and
# missed hold from the tiles
set ::gt_repeat_span 50
proc gt_repeat_long {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::gt_buffer]
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks [lsearch -all -inline -not -exact [$net getITerms] $driver]
    set from [[$driver getInst] getBBox]
    foreach sink $sinks {
      if {[llength $sinks] > 1 && ![string match clkbuf_gt_split_* [[$sink getInst] getName]]} {
        continue
      }
      set to [[$sink getInst] getBBox]
      set distance [expr {abs([$to xMin] - [$from xMin]) + abs([$to yMin] - [$from yMin])}]
      if {$distance > $::gt_repeat_span * $dbu} {
        lappend far [list $net $sink [$from xMin] [$from yMin] [$to xMin] [$to yMin] $distance]
      }
    }
  }
  set repeaters 0
  foreach entry $far {
    lassign $entry net sink x0 y0 x1 y1 distance
    set count [expr {int(ceil(double($distance) / ($::gt_repeat_span * $dbu))) - 1}]
    $sink disconnect
    set feed $net
    for {set k 1} {$k <= $count} {incr k} {
      set fraction [expr {double($k) / ($count + 1)}]
      set name [incr ::gt_count]
      set buffer [odb::dbInst_create $block $master clkbuf_gt_repeat_$name]
      set next [odb::dbNet_create $block clknet_gt_repeat_$name]
      $next setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $next
      $buffer setLocation [expr {int($x0 + $fraction * ($x1 - $x0))}] [expr {int($y0 + $fraction * ($y1 - $y0))}]
      $buffer setPlacementStatus PLACED
      set feed $next
      incr repeaters
    }
    $sink connect $feed
  }
  return $repeaters
}

# the builder's balancing buffers (delaybuf_*), which delayed the free
# registers and some gates to meet its own idea of the gated branches, are
# taken out; returns their number
proc gt_remove_delays {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
}

# within each rebuilt tree, a leaf whose registers' mean arrival is more than
# the tolerance ahead of the tree's mean gets a BUFx4f in front of its buffer;
# returns the number added
proc gt_balance_leaves {} {
  set block [ord::get_db_block]
  set added 0
  array set sum {}
  array set count {}
  set leaves {}
  foreach net [$block getNets] {
    if {![regexp {^clknet_gt_(.*)_leaf_[0-9]+$} [$net getName] -> tree] || $tree eq "split"} {
      continue
    }
    set total 0.0
    set n 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {$arrival eq "INF" || $arrival eq ""} {
        continue
      }
      set total [expr {$total + $arrival}]
      incr n
    }
    if {$n == 0} {
      continue
    }
    set sum($tree) [expr {[info exists sum($tree)] ? $sum($tree) + $total : $total}]
    incr count($tree) $n
    lappend leaves [list $tree [[$net getFirstOutput] getInst] [expr {$total / $n}]]
  }
  foreach leaf $leaves {
    lassign $leaf tree buffer mean
    if {$mean < $sum($tree) / $count($tree) - $::clock_trees_tolerance} {
      gt_delay $buffer
      incr added
    }
  }
  return $added
}

# worst slow-corner slew at the registers below a gate's output
proc gt_worst_slew {net} {
  set worst 0
  foreach iterm [lindex [gt_walk $net] 0] {
    set inst [$iterm getInst]
    set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

proc clock_trees_rebuild {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      if {[gt_worst_slew $net] > $::clock_trees_select} {
        lappend gates $inst
      }
    }
  }
  set tree 0
  foreach gate $gates {
    gt_rebuild [[$gate findITerm GCLK] getNet] g[incr tree]
  }
  set free [$block findNet clk_spine_regs]
  if {$free eq "NULL" || $free eq ""} {
    error "clock_trees: no net clk_spine_regs from the tree builder"
  }
  set ::gt_free_root [[[$free getFirstOutput] getInst] getName]
  gt_rebuild $free regs
  detailed_placement
  estimate_parasitics -placement
  set split [gt_split_leaves $::clock_trees_select]
  set removed [gt_remove_delays]
  puts "clock_trees: $removed balancing buffers of the builder taken out"
  set repeaters [gt_repeat_long]
  puts "clock_trees: $repeaters repeaters on single-sink clock wires over $::gt_repeat_span um"
  detailed_placement
  puts [format "clock_trees: %d trees rebuilt with %d leaves and %d buffers in all, %d leaf nets split" \
    $::gt_trees $::gt_leaves $::gt_count $split]
  # leaves first, trees after
  set leaf_delays 0
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set added [gt_balance_leaves]
    puts "clock_trees: leaf round $round, $added leaves more than $::clock_trees_tolerance ps ahead of their tree's mean get a delay"
    if {$added == 0} {
      break
    }
    incr leaf_delays $added
    detailed_placement
  }
  puts "clock_trees: $leaf_delays delay buffers ahead of leaves; $::gt_snapped tree buffers moved off macros onto a half's buffer"
  set delays 0
  for {set round 0} {$round < 24} {incr round} {
    estimate_parasitics -placement
    set arrivals [gt_arrivals]
    # the target is the latest tree as rebuilt, held fixed, since a delay
    # can overshoot it by up to a step
    if {$round == 0} {
      set target 0
      foreach {gate arrival} [lrange $arrivals 1 end] {
        set target [expr {max($target, $arrival)}]
      }
    }
    set added 0
    set early 0
    foreach {gate arrival} [lrange $arrivals 1 end] {
      if {$arrival < $target - $::clock_trees_tolerance} {
        gt_delay [$block findInst $gate]
        incr added
        set early [expr {max($early, $target - $arrival)}]
      }
    }
    puts [format "clock_trees: round %d, target %.1f ps, all at %.1f ps; %d trees up to %.1f ps early get a delay" \
      $round $target [lindex $arrivals 0] $added $early]
    if {$added == 0} {
      break
    }
    incr delays $added
    detailed_placement
  }
  if {$added != 0} {
    error "clock_trees: trees still early after 24 rounds"
  }
  puts "clock_trees: $delays delay buffers ahead of gates and the free root"
}
