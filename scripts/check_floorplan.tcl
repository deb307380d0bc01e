# floorplan and scan targets on a placed database: utilization, macro places
# and orientations, keep-outs, port edge and order, routing layers, chains
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

# the plan's figures for each level
set plan [dict create \
  mxu_tile {top_layer M5 chains 4 port_edge north} \
  mxu_cluster {top_layer M7 chains 5 port_edge north_and_west}]
set expected [dict get $plan $::env(DESIGN_NAME)]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc result {ok item detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-34s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
}
proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# the edge of the macro that holds its signal pins
proc pin_side {inst} {
  set left 0
  set right 0
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
      incr left
    } else {
      incr right
    }
  }
  if {$left && !$right} {
    return west
  }
  if {$right && !$left} {
    return east
  }
  return mixed
}

# utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set shape [format "core %.2f x %.2f um" [um [$core dx]] [um [$core dy]]]
if {$::env(DESIGN_NAME) eq "mxu_tile"} {
  result [near $utilization $::env(TARGET_UTILIZATION) 0.015] utilization \
    [format "%.1f%% (target %.0f%%), %s" [expr {100 * $utilization}] [expr {100 * $::env(TARGET_UTILIZATION)}] $shape]
  result [expr {[$core dy] >= $::env(MIN_CORE_ROWS) * 270 * $dbu / 1000}] "core height" \
    [format "%.2f um, at least %d rows" [um [$core dy]] $::env(MIN_CORE_ROWS)]
} else {
  puts [format "%-4s %-34s %s" info utilization [format "%.1f%%, %s" [expr {100 * $utilization}] $shape]]
}

# macros of the tile
set tolerance [expr {0.06 * $dbu}]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
if {$::env(DESIGN_NAME) eq "mxu_tile"} {
  set index {}
  set activation {}
  foreach inst $macros {
    switch [[$inst getMaster] getName] {
      fakeram_256x128 { lappend index $inst }
      fakeram_256x64 { lappend activation $inst }
    }
  }
  result [expr {[llength $index] == 2 && [llength $activation] == 2 && [llength $macros] == 4}] "macro count" \
    "[llength $index] index, [llength $activation] activation, [llength $macros] in all"
  foreach inst $index {
    set box [$inst getBBox]
    set name [$inst getName]
    set south [near [$box yMin] [$core yMin] $tolerance]
    if {[near [$box xMin] [$core xMin] $tolerance]} {
      set ok [expr {$south && [$inst getOrient] eq "MY" && [pin_side $inst] eq "east"}]
      result $ok "index SRAM west" "$name [$inst getOrient], pins [pin_side $inst]"
    } elseif {[near [$box xMax] [$core xMax] $tolerance]} {
      set ok [expr {$south && [$inst getOrient] eq "R0" && [pin_side $inst] eq "west"}]
      result $ok "index SRAM east" "$name [$inst getOrient], pins [pin_side $inst]"
    } else {
      result 0 "index SRAM at an end" "$name stands at x = [um [$box xMin]] um"
    }
  }
  foreach inst $activation {
    set box [$inst getBBox]
    set name [$inst getName]
    set south [near [$box yMin] [$core yMin] $tolerance]
    if {[near [$box xMax] $middle $tolerance]} {
      set ok [expr {$south && [$inst getOrient] eq "R0" && [pin_side $inst] eq "west"}]
      result $ok "activation SRAM west of middle" "$name [$inst getOrient], pins [pin_side $inst]"
    } elseif {[near [$box xMin] $middle $tolerance]} {
      set ok [expr {$south && [$inst getOrient] eq "MY" && [pin_side $inst] eq "east"}]
      result $ok "activation SRAM east of middle" "$name [$inst getOrient], pins [pin_side $inst]"
    } else {
      result 0 "activation SRAM at the middle" "$name stands at x = [um [$box xMin]] um"
    }
  }
}

# tiles and staging SRAMs of the cluster
if {$::env(DESIGN_NAME) eq "mxu_cluster"} {
  set tiles {}
  foreach name {u_tile0 u_tile1 u_tile2 u_tile3} {
    lappend tiles [$block findInst $name]
  }
  lassign $tiles tile0 tile1 tile2 tile3
  set b0 [$tile0 getBBox]
  set b1 [$tile1 getBBox]
  set b2 [$tile2 getBBox]
  set b3 [$tile3 getBBox]
  result [expr {[$tile0 getOrient] eq "R0" && [$tile1 getOrient] eq "R0" && [$tile2 getOrient] eq "MX" && [$tile3 getOrient] eq "MX"}] \
    "tile orientations" "u_tile0..3 [lmap t $tiles {$t getOrient}]"
  set rows_ok [expr {[$b0 yMin] == [$b1 yMin] && [$b2 yMin] == [$b3 yMin] && [$b0 xMin] == [$b2 xMin] && [$b1 xMin] == [$b3 xMin] && [$b0 xMax] < [$b1 xMin]}]
  result $rows_ok "tile rows" "u_tile0 and u_tile1 below, u_tile2 and u_tile3 above, west to east"
  set channel [um [expr {[$b1 xMin] - [$b0 xMax]}]]
  result [expr {$channel <= 12.0}] "channel between tiles" [format "%.2f um, at most 12" $channel]
  set spine_bottom [$b0 yMax]
  set spine_top [$b2 yMin]
  puts [format "%-4s %-34s %s" info spine [format "%.2f um tall" [um [expr {$spine_top - $spine_bottom}]]]]
  set outside 0
  set facing 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "mxu_tile"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
      incr outside
    }
    set want [expr {[$inst getOrient] eq "R0" ? "west" : "east"}]
    if {[pin_side $inst] ne $want || [$inst getOrient] ni {R0 MY}} {
      incr facing
    }
  }
  result [expr {$outside == 0 && [llength $macros] == 10}] "staging SRAMs in the spine" "[expr {[llength $macros] - 4}] SRAMs, $outside outside"
  result [expr {$facing == 0}] "staging SRAM pins face outward" "$facing facing inward"
}

# keep-outs: no row inside a macro's halo, and after legalization no cell
set keepout_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set keepout_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set legalized [expr {![string match "3_\[123\]_*" [file tail $::env(CHECK_ODB)]]}]
set row_intruders 0
set cell_intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $keepout_x}]
  set x1 [expr {[$box xMax] + $keepout_x}]
  set y0 [expr {[$box yMin] - $keepout_y}]
  set y1 [expr {[$box yMax] + $keepout_y}]
  foreach row [$block getRows] {
    set other [$row getBBox]
    if {[$other xMin] < $x1 && $x0 < [$other xMax] && [$other yMin] < $y1 && $y0 < [$other yMax]} {
      incr row_intruders
    }
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
      continue
    }
    set other [$cell getBBox]
    if {[$other xMin] < $x1 && $x0 < [$other xMax] && [$other yMin] < $y1 && $y0 < [$other yMax]} {
      incr cell_intruders
    }
  }
}
set detail "$row_intruders rows and $cell_intruders cells within $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um of a macro"
if {!$legalized} {
  append detail " (cells not judged before legalization)"
  set cell_intruders 0
}
result [expr {$row_intruders == 0 && $cell_intruders == 0}] "macro keep-outs" $detail

# ports: the tile's all north, the cluster's NoC and result ports north and the rest west
proc read_order {path} {
  set file [open $path]
  set order {}
  foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} {
      lappend order [string trim $line]
    }
  }
  close $file
  return $order
}
set order [read_order [expr {$::env(DESIGN_NAME) eq "mxu_tile" ? $::env(PIN_ORDER) : $::env(NOC_PIN_ORDER)}]]
set north {}
set misplaced {}
set layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set name [$bterm getName]
  if {[lsearch -exact $order $name] >= 0} {
    if {[$box yMax] != [$die yMax]} {
      lappend misplaced $name
    }
    lappend north [list [$box xMin] $name]
  } elseif {$::env(DESIGN_NAME) eq "mxu_tile" || [$box xMin] != [$die xMin] || [$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
    lappend misplaced $name
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      dict incr layers [[$shape getTechLayer] getName]
    }
  }
}
set west_to_east [lmap entry [lsort -integer -index 0 $north] {lindex $entry 1}]
result [expr {[llength $misplaced] == 0}] "port edges" "[llength $misplaced] misplaced [lrange $misplaced 0 3]"
result [expr {$west_to_east eq $order}] "north port order" "west to east as in the pin-order file"
result [expr {[lsort [dict keys $layers]] in {M4 M5 {M4 M5} M7 {M4 M7}}}] "port layers" [lsort [dict keys $layers]]

# routing layers of the configuration
set tech [[ord::get_db] getTech]
set top_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set top_name [expr {$top_layer eq "NULL" ? "unset" : [$top_layer getName]}]
set top_expected [dict get $expected top_layer]
result [expr {$::env(MAX_ROUTING_LAYER) eq $top_expected && $top_name eq $top_expected}] "routing layers" \
  "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) in the configuration, $top_name in the database"

# scan chains: from each scan_in port through SI and QN to a scan_out port
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master]} {
    lappend plain_flops [$inst getName]
  }
}
# the next scan flop, or the scan output port, behind a net and the buffers
# that repair put on it
proc next_in_chain {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set found [next_in_chain [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}
set chains 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  while {$length <= $scan_flops} {
    lassign [next_in_chain $net 6] kind object
    if {$kind eq "flop"} {
      incr length
      set net [[$object findITerm QN] getNet]
    } else {
      if {$kind eq "port" && $length > 0} {
        incr chains
      }
      break
    }
  }
}
set floating 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    foreach pin {SI SE} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        incr floating
      }
    }
  }
}
result [expr {$floating == 0}] "scan pins connected" "$floating SI or SE pins open, $scan_flops scan flops, [llength $plain_flops] plain"
if {$::env(CHAINS_STITCHED)} {
  result [expr {$chains == [dict get $expected chains]}] "scan chains" "$chains stitched, [dict get $expected chains] planned"
} else {
  puts [format "%-4s %-34s %s" skip "scan chains" "not stitched yet ($chains found), each flop shifts its own output"]
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
