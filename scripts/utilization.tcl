set root [file normalize [file join [file dirname [info script]] ..]]
proc fail {message} {
  puts "utilization: $message"
  exit 1
}
set path $root/build/mxu_tile/final.odb
if {[info exists ::env(UTIL_ODB)] && $::env(UTIL_ODB) ne ""} {
  set path $::env(UTIL_ODB)
}
if {![file readable $path]} {
  fail "$path is missing"
}
read_db $path
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$path holds no design"
}
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# the plan's placed target, taken before the clock tree and repair buffers
set targets [dict create mxu_tile {utilization 0.53 aspect 2.0}]
set tolerance 0.015
if {[info exists ::env(UTIL_TOLERANCE)]} {
  set tolerance $::env(UTIL_TOLERANCE)
}

# areas: taps count as cells, fill and decap do not
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set tree_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_buffers
  }
}
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set core_area [expr {$width * $height}]
if {$cells == 0 || $core_area <= 0} {
  fail "$path has no placed standard cells or no core"
}

set stage [expr {$tree_buffers ? "after-cts" : "placed"}]
if {[info exists ::env(UTIL_STAGE)] && $::env(UTIL_STAGE) ne ""} {
  set stage $::env(UTIL_STAGE)
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set free [expr {$cell_area / ($core_area - $macro_area)}]

puts [format "%s %s: standard-cell area %.1f um2 (%d cells), macro area %.1f um2 (%d macros)" \
  $design $stage $cell_area $cells $macro_area $macros]
puts [format "%s %s: core area %.1f um2 (%.3f x %.3f um), standard cells fill %.1f%% of the core outside the macros" \
  $design $stage $core_area $width $height [expr {100 * $free}]]

set failures 0
if {[dict exists $targets $design]} {
  set target [dict get $targets $design utilization]
  set aspect [dict get $targets $design aspect]
  set ratio [expr {$width / $height}]
  set ok [expr {abs($width - $aspect * $height) <= 0.055}]
  incr failures [expr {!$ok}]
  puts [format "outline %s: core %.3f:1 (limit %.0f:1) %s" $design $ratio $aspect [expr {$ok ? "PASS" : "FAIL"}]]

  # the 2:1 is the core's; the die adds one margin on every side, and its
  # area is held to the locked goal
  set die [$block getDieArea]
  set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$die xMax] - [$core xMax]}] \
    [expr {[$core yMin] - [$die yMin]}] [expr {[$die yMax] - [$core yMax]}]]
  set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
  set limits_file $root/signoff/$design.limits.toml
  if {![file readable $limits_file]} {
    fail "$limits_file is missing"
  }
  set limits [read [open $limits_file]]
  if {![regexp {figure = "die_area_um2"\s*\nmax = ([0-9.]+)} $limits -> die_limit]} {
    fail "no die_area_um2 goal in $limits_file"
  }
  set ok [expr {$die_area <= $die_limit && [tcl::mathfunc::max {*}$margins] - [tcl::mathfunc::min {*}$margins] <= 1}]
  incr failures [expr {!$ok}]
  puts [format "outline %s: die %.3f x %.3f um, %.1f um2 (limit %.0f um2), margins %s um %s" $design \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $die_area $die_limit \
    [join [lmap margin $margins {format %.2f [expr {$margin / double($dbu)}]}] /] [expr {$ok ? "PASS" : "FAIL"}]]
  if {$stage eq "placed"} {
    set ok [expr {abs($utilization - $target) <= $tolerance}]
    incr failures [expr {!$ok}]
    puts [format "utilization %s placed: %.1f%% (limit %.0f%% +- %.1f) %s" $design [expr {100 * $utilization}] \
      [expr {100 * $target}] [expr {100 * $tolerance}] [expr {$ok ? "PASS" : "FAIL"}]]
  } else {
    puts [format "utilization %s %s: %.1f%% (no limit after the clock tree, %.0f%% placed) INFO" $design $stage \
      [expr {100 * $utilization}] [expr {100 * $target}]]
  }
} else {
  puts [format "utilization %s %s: %.1f%% (no limit at this level) INFO" $design $stage [expr {100 * $utilization}]]
}
if {$failures} {
  exit 1
}
