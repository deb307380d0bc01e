set root [file normalize [file join [file dirname [info script]] ..]]
proc fail {message} {
  puts "pin check: $message"
  exit 1
}
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc read_order {path} {
  if {![file readable $path]} {
    fail "$path is missing"
  }
  set file [open $path]
  set order {}
  foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} {
      lappend order [string trim $line]
    }
  }
  close $file
  if {![llength $order]} {
    fail "$path lists no ports"
  }
  return $order
}
proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}
set failures 0
proc result {name value limit ok} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%s: %s (limit %s) %s" $name [string trim $value] $limit [expr {$ok ? "PASS" : "FAIL"}]]
}
proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# names in the order found along one axis, and the first place where they leave the intended order
proc sorted_names {entries} {
  return [lmap entry [lsort -integer -index 0 [lsort -index 1 $entries]] {lindex $entry 1}]
}
proc order_detail {found intended} {
  if {$found eq $intended} {
    return "[llength $found] ports in order"
  }
  set found_count [llength $found]
  set intended_count [llength $intended]
  for {set i 0} {$i < min($found_count, $intended_count)} {incr i} {
    if {[lindex $found $i] ne [lindex $intended $i]} {
      return "position $i holds [lindex $found $i] where [lindex $intended $i] belongs"
    }
  }
  return "$found_count ports found, $intended_count intended"
}

set path [setting PIN_ODB $root/build/mxu_tile/final.odb]
if {![file readable $path]} {
  fail "$path is missing"
}
read_db $path
set block [ord::get_db_block]
set design [$block getName]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]

# signal ports with their boxes and layers
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  if {![llength $layers]} {
    fail "port [$bterm getName] has no pin shape"
  }
  dict set ports [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lsort -unique $layers]]
}
proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}
proc layers_up_to {names top} {
  foreach name $names {
    if {[layer_number $name] > [layer_number $top]} {
      return 0
    }
  }
  return 1
}

switch $design {
  mxu_tile {
    # every port on the north edge, west to east as in the pin-order file, clk at the middle
    set order [read_order [setting PIN_ORDER $root/flow/pin_order.txt]]
    set off_edge {}
    set entries {}
    set layers {}
    dict for {name shape} $ports {
      lassign $shape x0 y0 x1 y1 port_layers
      if {$y1 != [$die yMax]} {
        lappend off_edge $name
      }
      lappend entries [list [expr {($x0 + $x1) / 2}] $name]
      lappend layers {*}$port_layers
    }
    result "pin edge mxu_tile" "[llength $off_edge] of [dict size $ports] ports off the north edge [lrange $off_edge 0 2]" 0 \
      [expr {![llength $off_edge]}]
    set found [sorted_names $entries]
    result "pin order mxu_tile" [order_detail $found $order] "the order of pin_order.txt" [expr {$found eq $order}]
    set layers [lsort -unique $layers]
    result "pin layers mxu_tile" $layers "M5 and below" [layers_up_to $layers M5]
    if {![dict exists $ports clk]} {
      fail "mxu_tile has no clk port"
    }
    lassign [dict get $ports clk] x0 y0 x1 y1
    set offset [expr {abs(($x0 + $x1) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
    set tolerance [setting PIN_CLOCK_TOLERANCE 1.0]
    result "clock pin mxu_tile" "[um $offset] um from the middle of the north edge" "$tolerance um" \
      [expr {[um $offset] <= $tolerance}]
  }
  mxu_cluster {
    # tiles and the spine between their rows
    set tiles {}
    foreach name {u_tile0 u_tile1 u_tile2 u_tile3} {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne "mxu_tile"} {
        fail "$name is no instance of mxu_tile in $path"
      }
      lappend tiles $inst
    }
    lassign $tiles tile0 tile1 tile2 tile3
    set spine_bottom [[$tile0 getBBox] yMax]
    set spine_top [[$tile2 getBBox] yMin]
    set north_west [[$tile2 getBBox] xMin]
    set north_east [[$tile3 getBBox] xMax]

    # NoC and result ports on the north edge over the top row, in the router's order;
    # the rest on the west edge within the spine, from south to north
    set north_order [read_order [setting NOC_PIN_ORDER $root/flow/noc_pin_order.txt]]
    set west_order [concat [bits scan_in 21] scan_en rst_n clk reg_clk reg_rst_n reg_req reg_ack reg_write \
      [bits reg_addr 8] [bits reg_wdata 32] [bits reg_rdata 32] [bits scan_out 21]]
    set unlisted {}
    set north_off {}
    set west_off {}
    set north_entries {}
    set west_entries {}
    set north_layers {}
    set west_layers {}
    dict for {name shape} $ports {
      lassign $shape x0 y0 x1 y1 port_layers
      if {[lsearch -exact $north_order $name] >= 0} {
        if {$y1 != [$die yMax] || $x0 < $north_west || $x1 > $north_east} {
          lappend north_off $name
        }
        lappend north_entries [list [expr {($x0 + $x1) / 2}] $name]
        lappend north_layers {*}$port_layers
      } elseif {[lsearch -exact $west_order $name] >= 0} {
        if {$x0 != [$die xMin] || $y0 < $spine_bottom || $y1 > $spine_top} {
          lappend west_off $name
        }
        lappend west_entries [list [expr {($y0 + $y1) / 2}] $name]
        lappend west_layers {*}$port_layers
      } else {
        lappend unlisted $name
      }
    }
    result "pin list mxu_cluster" "[llength $unlisted] ports in neither order [lrange $unlisted 0 2]" 0 \
      [expr {![llength $unlisted]}]
    result "pin edge mxu_cluster north" \
      "[llength $north_off] of [llength $north_entries] off the north edge over the top tiles [lrange $north_off 0 2]" 0 \
      [expr {![llength $north_off]}]
    set found [sorted_names $north_entries]
    result "pin order mxu_cluster north" [order_detail $found $north_order] "the order of noc_pin_order.txt" \
      [expr {$found eq $north_order}]
    set north_layers [lsort -unique $north_layers]
    result "pin layers mxu_cluster north" $north_layers M7 [expr {$north_layers eq "M7"}]
    result "pin edge mxu_cluster west" \
      "[llength $west_off] of [llength $west_entries] off the west edge at the spine [lrange $west_off 0 2]" 0 \
      [expr {![llength $west_off]}]
    set found [sorted_names $west_entries]
    result "pin order mxu_cluster west" [order_detail $found $west_order] "the order of the cluster's pins.tcl" \
      [expr {$found eq $west_order}]
    set west_layers [lsort -unique $west_layers]
    result "pin layers mxu_cluster west" $west_layers "M7 and below" [layers_up_to $west_layers M7]

    # each tile shows its ports to the spine, in pin order along x, mirrored row too
    set tile_order [read_order [setting PIN_ORDER $root/flow/pin_order.txt]]
    foreach inst $tiles {
      set box [$inst getBBox]
      set below [expr {[$box yMin] + [$box yMax] < [$die yMin] + [$die yMax]}]
      set facing [expr {$below ? [$box yMax] : [$box yMin]}]
      set away 0
      set entries {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$iterm getBBox]
        if {[$pin yMin] > $facing || [$pin yMax] < $facing} {
          incr away
        }
        lappend entries [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [[$iterm getMTerm] getName]]
      }
      set found [sorted_names $entries]
      set ok [expr {$away == 0 && $found eq $tile_order}]
      result "tile pins [$inst getName]" "[$inst getOrient], $away away from the spine, [order_detail $found $tile_order]" \
        "facing the spine in the order of pin_order.txt" $ok
    }
  }
  default {
    fail "$design is neither mxu_tile nor mxu_cluster"
  }
}

if {$failures} {
  puts "pin check $design: $failures failed"
  exit 1
}
puts "pin check $design: all passed"
