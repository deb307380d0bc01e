# NoC and result ports on the north edge on M7, in the router's order from the
# noc pin-order file, spread over the top-row tiles and clear of the M7 straps;
# register port, clocks, resets and scan on the west edge at the spine on M4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set top [expr {double([$die yMax]) / $dbu}]
set west_edge [expr {double([$die xMin]) / $dbu}]

set file [open $::env(NOC_PIN_ORDER)]
set north {}
foreach line [split [read $file] \n] {
  if {[string trim $line] ne ""} {
    lappend north [string trim $line]
  }
}
close $file

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}
set west [concat [bits scan_in 21] scan_en rst_n clk reg_clk reg_rst_n reg_req reg_ack reg_write \
  [bits reg_addr 8] [bits reg_wdata 32] [bits reg_rdata 32] [bits scan_out 21]]

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set listed [concat $north $west]
foreach port $ports {
  if {[lsearch -exact $listed $port] < 0} {
    error "pins: port $port has no place"
  }
}
foreach name $listed {
  if {[lsearch -exact $ports $name] < 0} {
    error "pins: $name is no port of $::env(DESIGN_NAME)"
  }
}

# north edge: M7 tracks outside the strap pairs that pdn.tcl draws; the pins
# are drawn at M7's minimum width, the width of a wire on the track, since
# M7.W.3 bars any width of an even number of minimum widths below 0.641 um
set pitch 0.064
set offset 0.016
set strap_pair [expr {2 * $::env(M7_STRAP_WIDTH) + $::env(M7_STRAP_SPACING)}]
proc on_strap {x} {
  upvar core_left core_left strap_pair strap_pair
  set clearance 0.2
  set phase [expr {fmod($x - $core_left - $::env(M7_STRAP_OFFSET) + $clearance, $::env(M7_STRAP_PITCH))}]
  if {$phase < 0} {
    set phase [expr {$phase + $::env(M7_STRAP_PITCH)}]
  }
  return [expr {$phase < $strap_pair + 2 * $clearance}]
}
set first [expr {int(ceil(($core_left + 2.0 - $offset) / $pitch))}]
set last [expr {int(floor(($core_right - 2.0 - $offset) / $pitch))}]
set usable {}
for {set track $first} {$track <= $last} {incr track} {
  if {![on_strap [expr {$offset + $track * $pitch}]]} {
    lappend usable $track
  }
}
set count [llength $north]
for {set i 0} {$i < $count} {incr i} {
  set track [lindex $usable [expr {round(double($i) * ([llength $usable] - 1) / ($count - 1))}]]
  place_pin -pin_name [lindex $north $i] -layer M7 -location [list [expr {$offset + $track * $pitch}] $top] \
    -pin_size {0.032 0.4} -force_to_die_boundary
}

# west edge: M4 tracks across the spine, from south to north; the pins are
# drawn at M4's own width, since its width table has no 0.048 (M4.W.3)
set y_pitch 0.048
set y_offset 0.012
set spine_bottom [expr {$::env(SPINE_BOTTOM) + 2.0}]
set spine_top [expr {$::env(SPINE_TOP) - 2.0}]
set first [expr {int(ceil(($spine_bottom - $y_offset) / $y_pitch))}]
set last [expr {int(floor(($spine_top - $y_offset) / $y_pitch))}]
set step [expr {($last - $first) / ([llength $west] - 1)}]
set track $first
foreach name $west {
  place_pin -pin_name $name -layer M4 -location [list $west_edge [expr {$y_offset + $track * $y_pitch}]] \
    -pin_size {0.4 0.024} -force_to_die_boundary
  incr track $step
}
puts "pins: [llength $north] on the north edge, [llength $west] on the west edge"
