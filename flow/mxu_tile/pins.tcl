# every port on the north edge on M5, in the order of the pin-order file from
# west to east, centred on clk, on tracks clear of the M5 power straps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set top [expr {double([$die yMax]) / $dbu}]

set file [open $::env(PIN_ORDER)]
set order {}
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend order $line
  }
}
close $file

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
foreach port $ports {
  if {[lsearch -exact $order $port] < 0} {
    error "pins: port $port is missing from $::env(PIN_ORDER)"
  }
}
foreach name $order {
  if {[lsearch -exact $ports $name] < 0} {
    error "pins: $name in $::env(PIN_ORDER) is no port of $::env(DESIGN_NAME)"
  }
}
if {[llength $order] != [llength [lsort -unique $order]]} {
  error "pins: $::env(PIN_ORDER) names a port twice"
}

# M5 tracks, and the strap pairs that pdn.tcl draws
set track_pitch 0.048
set track_offset 0.012
set strap_pair [expr {2 * $::env(M5_STRAP_WIDTH) + $::env(M5_STRAP_SPACING)}]
set clearance 0.072
proc on_strap {x} {
  upvar core_left core_left strap_pair strap_pair clearance clearance
  set phase [expr {fmod($x - $core_left - $::env(M5_STRAP_OFFSET) + $clearance, $::env(M5_STRAP_PITCH))}]
  if {$phase < 0} {
    set phase [expr {$phase + $::env(M5_STRAP_PITCH)}]
  }
  return [expr {$phase < $strap_pair + 2 * $clearance}]
}
proc track_x {index} {
  upvar track_pitch track_pitch track_offset track_offset
  return [expr {$track_offset + $index * $track_pitch}]
}

# walk outwards from the middle, a fixed number of tracks a pin
set centre [lsearch -exact $order clk]
set middle [expr {round(((double([$die xMin] + [$die xMax]) / 2 / $dbu) - $track_offset) / $track_pitch)}]
while {[on_strap [track_x $middle]]} {
  incr middle
}
set step $::env(PIN_PITCH_TRACKS)
set tracks($centre) $middle
set track $middle
for {set i [expr {$centre - 1}]} {$i >= 0} {incr i -1} {
  incr track -$step
  while {[on_strap [track_x $track]]} {
    incr track -1
  }
  set tracks($i) $track
}
set track $middle
for {set i [expr {$centre + 1}]} {$i < [llength $order]} {incr i} {
  incr track $step
  while {[on_strap [track_x $track]]} {
    incr track
  }
  set tracks($i) $track
}

set west [track_x $tracks(0)]
set east [track_x $tracks([expr {[llength $order] - 1}])]
if {$west < [$core xMin] / double($dbu) || $east > [$core xMax] / double($dbu)} {
  error "pins: the pins span $west to $east um and leave the core"
}
puts "pins: [llength $order] ports on M5 from x = $west to $east um, clk at [track_x $middle] um"

for {set i 0} {$i < [llength $order]} {incr i} {
  place_pin -pin_name [lindex $order $i] -layer M5 -location [list [track_x $tracks($i)] $top] \
    -pin_size {0.024 0.24} -force_to_die_boundary
}
