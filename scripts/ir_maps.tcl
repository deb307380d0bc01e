set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
set scale $::env(IR_SCALE)
set supply $::env(IR_SUPPLY)
set limit [expr {$::env(IR_LIMIT_PCT) * $scale}]
set macro_mw $::env(IR_MACRO_MW)

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
if {[$block getName] ne $level} {
  error "$::env(IR_ODB) holds [$block getName], not $level"
}

# M8 and M9 have no resistance in the platform, so the solver stops (PSM-0021);
# the figures are kOhm per um of a minimum-width wire, as in the platform's setRC.tcl
set_cmd_units -resistance kOhm -distance um
set_layer_rc -layer M8 -resistance $::env(IR_M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(IR_M9_RESISTANCE)

# instance power at 1 x as the power check writes it, with each SRAM's
# figure added to its Liberty power as sign-off does
proc read_power {path} {
  global macro_mw
  if {![file readable $path]} {
    error "no instance power at $path (the power check of a signoff run writes it)"
  }
  set stream [open $path]
  set header [split [gets $stream] \t]
  if {[lrange $header 0 1] ne {instance cell} || [lindex $header end] ne "total_w"} {
    error "$path: unexpected header '[join $header]'"
  }
  set watts [dict create]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    lassign $fields name cell
    set value [lindex $fields end]
    if {[llength $fields] != 6 || ![string is double -strict $value]} {
      error "$path: cannot read '$line'"
    }
    if {[dict exists $macro_mw $cell]} {
      set value [expr {$value + 1e-3 * [dict get $macro_mw $cell]}]
    }
    dict set watts $name $value
  }
  close $stream
  if {![dict size $watts]} {
    error "$path lists no instance"
  }
  return $watts
}

proc total_mw {watts} {
  return [expr {1e3 * [tcl::mathop::+ 0.0 {*}[dict values $watts]]}]
}

# each instance of a block with its power; every instance with signal pins
# needs a figure, and every figure an instance
proc match_power {block watts path} {
  set matched {}
  set missing {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
      lappend matched $inst [dict get $watts $name]
      dict unset watts $name
    } elseif {"SIGNAL" in [lmap term [[$inst getMaster] getMTerms] {$term getSigType}]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] instances of [$block getName] have no power in $path, such as [lrange $missing 0 2]"
  }
  if {[dict size $watts]} {
    error "[dict size $watts] instances of $path are not in [$block getName], such as [lrange [dict keys $watts] 0 2]"
  }
  return $matched
}

set watts [read_power $::env(IR_POWER)]
set level_mw [total_mw $watts]
foreach {inst power} [match_power $block $watts $::env(IR_POWER)] {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * $scale}]
}

# The solver draws a macro's current from one node tied to the middle of each
# of its pin shapes, which would pull a whole tile through the middle of its
# M6 straps. So each tile's power, placed as its own run has it, is drawn
# instead by small loads on its M6 pins, one every 5.4 um (the tile's M5
# strap pitch) along each strap.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mxu_tile"} {
    lappend tiles $inst
  }
}
set tile_mw 0.0
if {[llength $tiles]} {
  set tile_watts [read_power $::env(IR_TILE_POWER)]
  set tile_mw [total_mw $tile_watts]
  set tile_db [odb::dbDatabase_create]
  odb::read_db $tile_db $::env(IR_TILE_ODB)
  set tile_block [[$tile_db getChip] getBlock]
  set tile_power [match_power $tile_block $tile_watts $::env(IR_TILE_POWER)]
  set tile_die [$tile_block getDieArea]
  set step [expr {round(5.4 * $dbu)}]

  # load points along the tile's own M6 pins, in its own coordinates
  set straps [dict create]
  foreach name {VDD VSS} {
    set found {}
    foreach port [[$tile_block findNet $name] getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M6"} {
            set count [expr {max(1, ([$box xMax] - [$box xMin]) / $step)}]
            lappend found [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] $count]
          }
        }
      }
    }
    if {![llength $found]} {
      error "the tile in $::env(IR_TILE_ODB) has no $name pins on M6"
    }
    dict set straps $name $found
  }

  # a cell feeds the nearest point of each rail, a macro every point over it
  array set point_power {}
  foreach name {VDD VSS} {
    foreach {inst power} $tile_power {
      set box [$inst getBBox]
      set over {}
      if {[[$inst getMaster] isBlock]} {
        foreach strap [dict get $straps $name] {
          lassign $strap y x0 count
          if {$y < [$box yMin] || $y > [$box yMax]} {
            continue
          }
          for {set k 0} {$k < $count} {incr k} {
            set x [expr {$x0 + $step / 2 + $k * $step}]
            if {[$box xMin] <= $x && $x <= [$box xMax]} {
              lappend over [list $y $k]
            }
          }
        }
      }
      if {![llength $over]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest {}
        foreach strap [dict get $straps $name] {
          if {$nearest eq {} || abs([lindex $strap 0] - $y) < abs([lindex $nearest 0] - $y)} {
            set nearest $strap
          }
        }
        lassign $nearest strap_y x0 count
        set k [expr {min($count - 1, max(0, round(double($x - $x0 - $step / 2) / $step)))}]
        set over [list [list $strap_y $k]]
      }
      set share [expr {$power / [llength $over]}]
      foreach point $over {
        set key $name,[join $point ,]
        set point_power($key) [expr {[info exists point_power($key)] ? $point_power($key) + $share : $share}]
      }
    }
  }
  set loads [dict create]
  foreach name {VDD VSS} {
    dict set loads $name {}
    foreach strap [dict get $straps $name] {
      lassign $strap y x0 count
      for {set k 0} {$k < $count} {incr k} {
        if {[info exists point_power($name,$y,$k)]} {
          dict lappend loads $name [list [expr {$x0 + $step / 2 + $k * $step}] $y $point_power($name,$y,$k)]
        }
      }
    }
  }

  # one load cell for each rail, its pin a square on M6; read as LEF, since the
  # timer never learns of a master made in the database, and the solver then crashes
  set half [expr {round(0.05 * $dbu)}]
  set lef [open $out/tile_loads.lef w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  foreach name {VDD VSS} use {POWER GROUND} {
    puts $lef "MACRO tile_load_$name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.1 BY 0.1 ;"
    puts $lef "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;\n        RECT 0 0 0.1 0.1 ;"
    puts $lef "    END\n  END $name\nEND tile_load_$name"
  }
  puts $lef "END LIBRARY"
  close $lef
  read_lef -library $out/tile_loads.lef
  foreach name {VDD VSS} {
    dict set load_masters $name [[ord::get_db] findMaster tile_load_$name]
  }

  # the loads follow each tile's place and orientation
  set count 0
  foreach tile $tiles {
    set box [$tile getBBox]
    set orient [$tile getOrient]
    foreach name {VDD VSS} {
      set net [$block findNet $name]
      foreach point [dict get $loads $name] {
        lassign $point x y power
        set x [expr {$x - [$tile_die xMin]}]
        set y [expr {$y - [$tile_die yMin]}]
        switch $orient {
          R0 { set x [expr {[$box xMin] + $x}]; set y [expr {[$box yMin] + $y}] }
          MX { set x [expr {[$box xMin] + $x}]; set y [expr {[$box yMax] - $y}] }
          MY { set x [expr {[$box xMax] - $x}]; set y [expr {[$box yMin] + $y}] }
          R180 { set x [expr {[$box xMax] - $x}]; set y [expr {[$box yMax] - $y}] }
          default { error "[$tile getName] stands in $orient, which the tile loads do not follow" }
        }
        set load [odb::dbInst_create $block [dict get $load_masters $name] [$tile getName]_load_[incr count]]
        $load setLocation [expr {$x - $half}] [expr {$y - $half}]
        $load setPlacementStatus FIRM
        [$load findITerm $name] connect $net
        set_pdnsim_inst_power -inst [$load getName] -power [expr {$power * $scale}]
      }
    }
  }
}
set total_mw [expr {$level_mw + [llength $tiles] * $tile_mw}]
puts [format "power: %.2f mW at 1 x (%s%.2f mW of the level's own, from %s), %.2f mW analysed at %.2f x" \
  $total_mw [expr {[llength $tiles] ? [format "%d tiles of %.2f mW, " [llength $tiles] $tile_mw] : ""}] $level_mw \
  $::env(IR_POWER) [expr {$total_mw * $scale}] $scale]

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# centres of a net's straps on one layer, across the straps' direction
proc strap_centres {net layer} {
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {[$box getDY] > [$box getDX]} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centres]
}

proc nearest {centres value} {
  set best [lindex $centres 0]
  foreach centre $centres {
    if {abs($centre - $value) < abs($best - $value)} {
      set best $centre
    }
  }
  return $best
}

# a bump lattice starts on one of the first VDD straps, whichever centres it best on the core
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

# sources: the tile's own M6 pins; at the top, one point for each bump on the
# crossing of its rail's M9 and M8 straps under the pad, VDD and VSS alternating
set sources [dict create VDD {} VSS {}]
if {$level eq "mxu_cluster"} {
  set pitch [expr {round($::env(IR_BUMP_PITCH) * $dbu)}]
  set reach [expr {round($::env(IR_BUMP_PAD) * $dbu / 2)}]
  set core [$block getCoreArea]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    dict set columns $name [strap_centres $net M9]
    dict set rows $name [strap_centres $net M8]
    if {![llength [dict get $columns $name]] || ![llength [dict get $rows $name]]} {
      error "$name has no M8 or M9 straps"
    }
  }
  set x0 [lattice_origin [dict get $columns VDD] [$core xMin] [$core xMax] $pitch]
  set y0 [lattice_origin [dict get $rows VDD] [$core yMin] [$core yMax] $pitch]
  set skipped 0
  for {set j 0} {$y0 + $j * $pitch <= [$core yMax]} {incr j} {
    for {set i 0} {$x0 + $i * $pitch <= [$core xMax]} {incr i} {
      set name [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
      set bump_x [expr {$x0 + $i * $pitch}]
      set bump_y [expr {$y0 + $j * $pitch}]
      set x [nearest [dict get $columns $name] $bump_x]
      set y [nearest [dict get $rows $name] $bump_y]
      if {abs($x - $bump_x) > $reach || abs($y - $bump_y) > $reach} {
        incr skipped
        continue
      }
      dict lappend sources $name [list $x $y]
    }
  }
  puts [format "bumps: %d VDD and %d VSS sites at %g um pitch, %d bumps without a strap crossing under the pad" \
    [llength [dict get $sources VDD]] [llength [dict get $sources VSS]] $::env(IR_BUMP_PITCH) $skipped]

  # the [power] table that gives signoff the same sources
  set toml [open $out/mxu_cluster_sources.toml w]
  puts $toml "\[power\]"
  foreach name {VDD VSS} {
    set points [lmap point [dict get $sources $name] {
      format {["M9", %.3f, %.3f]} [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]
    }]
    puts $toml "sources.$name = \[[join $points {, }]\]"
  }
  close $toml

  # the solver feeds a net over all of its pins, so the M9 pins become plain
  # wires and a pin of one strap-width square is made at each bump site
  set m9 [$tech findLayer M9]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
      }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
      set port [odb::dbBTerm_create $net ${name}_bumps]
    }
    set pin [odb::dbBPin_create $port]
    set side [expr {round(0.8 * $dbu)}]
    foreach point [dict get $sources $name] {
      lassign $point x y
      odb::dbBox_create $pin $m9 [expr {$x - $side}] [expr {$y - $side}] [expr {$x + $side}] [expr {$y + $side}]
    }
    $pin setPlacementStatus FIRM
  }
}

# outlines for the pictures
set boxes [open $out/${level}.boxes w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $boxes "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$inst getMaster] getName]"
  }
}
dict for {name points} $sources {
  foreach point $points {
    puts $boxes "bump [lindex $point 0] [lindex $point 1] $name"
  }
}
close $boxes

# about 120 bins across the longer side, in half microns
set bin [expr {max(0.5, round([$die maxDXDY] / double($dbu) / 60) / 2.0)}]
set results [open $out/${level}.results w]
foreach name {VDD VSS} {
  set stem $out/${level}_$name
  analyze_power_grid -net $name -voltage_file $stem.voltage.csv

  # worst instance, as sign-off judges it
  set net_volts [expr {$name eq "VDD" ? $supply : 0.0}]
  set stream [open $stem.voltage.csv]
  gets $stream
  set worst {0 - 0 0}
  set seen 0
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    if {![string is double -strict $volts]} {
      error "$stem.voltage.csv: cannot read '$line'"
    }
    incr seen
    set drop [expr {abs($volts - $net_volts)}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $inst $x $y]
    }
  }
  close $stream
  if {!$seen} {
    error "analyze_power_grid gave no instance voltages for $name"
  }
  # static drop is linear in current, so the 1 x figure is the drop divided by the scale
  lassign $worst drop inst x y
  set share [expr {100 * $drop / $supply}]
  puts $results [format "%s %s %.6f %.4f %.4f %s %s %s" $level $name $drop $share $limit $x $y $inst]
  puts [format "ir_%s_%s: %.3f %% of %.2f V, %.2f mV at %.2f x virus power (at 1 x: %.3f %%, %.2f mV), worst at %s (%s, %s) (limit %.2f %%) %s" \
    $level $name $share $supply [expr {1e3 * $drop}] $scale [expr {$share / $scale}] [expr {1e3 * $drop / $scale}] \
    $inst $x $y $limit [expr {$share <= $limit ? "PASS" : "FAIL"}]]

  # node drops on every layer of the net, binned for the map
  gui::set_heatmap IRDrop Net $name
  gui::set_heatmap IRDrop GridX $bin
  gui::set_heatmap IRDrop GridY $bin
  set layers {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach layer [lsort -unique $layers] {
    gui::set_heatmap IRDrop Layer $layer
    gui::set_heatmap IRDrop rebuild
    gui::dump_heatmap IRDrop $stem.$layer.heat.csv
  }
}
close $results
