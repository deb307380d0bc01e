# tiles in two rows facing the spine, the top row mirrored about the x axis;
# staging SRAMs upright in the spine as back-to-back pairs with their pins
# facing outward: two weight banks under the west tiles, the activation pair
# at the centre, two weight banks under the east tiles
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set spine_bottom [expr {$bottom + [[[ord::get_db] findMaster mxu_tile] getHeight] / double($dbu)}]
set spine_height [expr {ceil($::env(SPINE_HEIGHT) / 0.27) * 0.27}]
set spine_top [expr {$spine_bottom + $spine_height}]

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# tiles
lassign [size_of mxu_tile] tile_width tile_height
set channel [expr {ceil(($left + $tile_width + $::env(TILE_CHANNEL)) / 0.048) * 0.048 - $left - $tile_width}]
set east [expr {$left + $tile_width + $channel}]
place_macro -macro_name u_tile0 -location [list $left $bottom] -orientation R0
place_macro -macro_name u_tile1 -location [list $east $bottom] -orientation R0
place_macro -macro_name u_tile2 -location [list $left $spine_top] -orientation MX
place_macro -macro_name u_tile3 -location [list $east $spine_top] -orientation MX

# every tile shows its ports to the spine in the order of the pin-order file,
# the mirrored ones too, so that the spine's buses line up with each tile
set file [open $::env(PIN_ORDER)]
set order {}
foreach line [split [read $file] \n] {
  if {[string trim $line] ne ""} {
    lappend order [string trim $line]
  }
}
close $file
foreach name {u_tile0 u_tile1 u_tile2 u_tile3} {
  set pins {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend pins [list [[$iterm getBBox] xMin] [[$iterm getMTerm] getName]]
    }
  }
  set placed [lmap entry [lsort -integer -index 0 $pins] {lindex $entry 1}]
  if {$placed ne $order} {
    error "macros: the ports of $name do not follow $::env(PIN_ORDER)"
  }
  set data [lmap entry $pins {expr {[string match *_data* [lindex $entry 1]] ? [lindex $entry 0] : [continue]}}]
  puts [format "macros: %s ports in pin order, data buses from x = %.1f to %.1f um" $name \
    [expr {[tcl::mathfunc::min {*}$data] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$data] / double($dbu)}]]
}

# staging SRAMs, each pair centred under its tiles and in the spine's height
proc place_pair {pair centre spine_bottom spine_height} {
  lassign [size_of [[[[ord::get_db_block] findInst [lindex $pair 0]] getMaster] getName]] width height
  set y [expr {$spine_bottom + ($spine_height - $height) / 2}]
  place_macro -macro_name [lindex $pair 0] -location [list [expr {$centre - $width}] $y] -orientation R0
  place_macro -macro_name [lindex $pair 1] -location [list $centre $y] -orientation MY
}
set banks [macros_of fakeram_256x128]
set activation [macros_of fakeram_256x64]
if {[llength $banks] != 4 || [llength $activation] != 2} {
  error "macros: expected four fakeram_256x128 and two fakeram_256x64, found $banks $activation"
}
place_pair [lrange $banks 0 1] [expr {$left + $tile_width / 2}] $spine_bottom $spine_height
place_pair $activation [expr {$left + $tile_width + $channel / 2}] $spine_bottom $spine_height
place_pair [lrange $banks 2 3] [expr {$east + $tile_width / 2}] $spine_bottom $spine_height

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %s %s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
