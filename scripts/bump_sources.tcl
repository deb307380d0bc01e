# bump pads as sign-off's supply sources: a lattice at the bump pitch over the
# core, VDD and VSS alternating, each pad a square of BUMP_PAD um fed down onto
# every M9 strap of its own net that it covers, at points BUMP_STEP um apart
read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(BUMP_PITCH) * $dbu)}]
set half [expr {round($::env(BUMP_PAD) * $dbu / 2)}]
set step [expr {round($::env(BUMP_STEP) * $dbu)}]
set core [$block getCoreArea]

# M9 columns and M8 rows of a net, as strap centres
proc straps {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {[$box getDY] > [$box getDX]} {
        lappend found [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        lappend found [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $found]
}

# the lattice starts on the VDD strap crossing that centres it best on the core
proc lattice_origin {centres low high pitch} {
  set best {}
  foreach start $centres {
    if {$start >= $low + $pitch} {
      break
    }
    set last [expr {$start + (($high - $start) / $pitch) * $pitch}]
    set skew [expr {abs(($start - $low) - ($high - $last))}]
    if {$best eq {} || $skew < [lindex $best 1]} {
      set best [list $start $skew]
    }
  }
  return [lindex $best 0]
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  dict set columns $name [straps $net M9]
  dict set rows $name [straps $net M8]
  if {![llength [dict get $columns $name]] || ![llength [dict get $rows $name]]} {
    error "$name has no M8 or M9 straps"
  }
}
set x0 [lattice_origin [dict get $columns VDD] [$core xMin] [$core xMax] $pitch]
set y0 [lattice_origin [dict get $rows VDD] [$core yMin] [$core yMax] $pitch]

# the solver draws each tile's current at the middle of its M6 pins, so the
# pad columns are shifted to pass as close to the tiles' middles as they can
set middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "mxu_tile"} {
    set box [$inst getBBox]
    lappend middles [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
if {[llength $middles]} {
  set best {}
  for {set shift 0} {$shift < $pitch} {incr shift [expr {$dbu / 100}]} {
    set far 0
    foreach middle $middles {
      set offset [expr {($middle - [$core xMin] - $shift) % $pitch}]
      set far [expr {max($far, min($offset, $pitch - $offset))}]
    }
    if {$best eq {} || $far < [lindex $best 1]} {
      set best [list [expr {[$core xMin] + $shift}] $far]
    }
  }
  set x0 [lindex $best 0]
  puts [format "bump_sources: pad columns from %.3f um, %.3f um at most from a tile's middle" \
    [expr {$x0 / double($dbu)}] [expr {[lindex $best 1] / double($dbu)}]]
}

set out [open $::env(BUMP_OUT) w]
puts $out "# bump pads of $::env(BUMP_PAD) um at $::env(BUMP_PITCH) um pitch, VDD and VSS in a checkerboard, each fed"
puts $out "# onto the M9 straps of its own net under it; written by scripts/bump_sources.tcl"
puts $out "\[power\]"
set pads 0
foreach name {VDD VSS} {
  set points {}
  for {set j 0} {$y0 + $j * $pitch <= [$core yMax]} {incr j} {
    for {set i -1} {$x0 + $i * $pitch <= [[$block getDieArea] xMax]} {incr i} {
      if {[[$block getDieArea] xMin] > $x0 + $i * $pitch || ($i + $j + 2) % 2 != ($name eq "VSS")} {
        continue
      }
      set bump_x [expr {$x0 + $i * $pitch}]
      set bump_y [expr {$y0 + $j * $pitch}]
      set inside [expr {$bump_x >= [$core xMin] && $bump_x <= [$core xMax]}]
      set fed 0
      foreach x [dict get $columns $name] {
        if {abs($x - $bump_x) > $half - $dbu} {
          continue
        }
        for {set y [expr {$bump_y - $half + $dbu}]} {$y <= $bump_y + $half - $dbu} {incr y $step} {
          lappend points [format {["M9", %.3f, %.3f]} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
          incr fed
        }
      }
      if {!$fed && !$inside} {
        continue
      }
      if {!$fed} {
        error "no $name strap under the pad at ([expr {$bump_x / double($dbu)}], [expr {$bump_y / double($dbu)}])"
      }
      incr pads
    }
  }
  puts $out "sources.$name = \[[join $points {, }]\]"
}
close $out
puts "bump_sources: $pads pads written to $::env(BUMP_OUT)"
