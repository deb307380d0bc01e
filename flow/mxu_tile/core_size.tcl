# core outline from the synthesized netlist: scan swap, taps and macros on top
# of the cell area, at the target utilization, twice as wide as tall
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}

# SDFHx1 is five sites wider than DFFHQNx1
set scan_area [expr {0.0729 * $flops}]

# one tap every 25 um of every row, plus the two end caps
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
proc tap_estimate {width height} {
  upvar row_height row_height tap_area tap_area
  set rows [expr {int($height / $row_height)}]
  return [expr {$rows * (2 + ceil($width / 25.0)) * $tap_area}]
}

set rows $::env(MIN_CORE_ROWS)
while 1 {
  set height [expr {$rows * $row_height}]
  set width [expr {ceil(2 * $height / $site_width) * $site_width}]
  set taps [tap_estimate $width $height]
  set need [expr {($cell_area + $scan_area + $taps + $macro_area) / $::env(TARGET_UTILIZATION)}]
  if {$width * $height >= $need} break
  incr rows
}

# a margin on the common grid of rows and M4 tracks (2.16 um), so that the
# SRAMs stand flush with the core edge with their pins on track
set margin 2.16
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

set report [open $::env(REPORTS_DIR)/core_size.txt w]
foreach {label value} [list \
    "cell area" [format %.1f $cell_area] \
    "flops" $flops \
    "scan swap area" [format %.1f $scan_area] \
    "tap area (estimate)" [format %.1f $taps] \
    "macro area" [format %.1f $macro_area] \
    "target utilization" $::env(TARGET_UTILIZATION) \
    "core rows" $rows \
    "core width um" [format %.3f $width] \
    "core height um" [format %.3f $height] \
    "core area um2" [format %.1f [expr {$width * $height}]] \
    "utilization at size" [format %.4f [expr {$need * $::env(TARGET_UTILIZATION) / ($width * $height)}]]] {
  puts "core size: $label = $value"
  puts $report "$label: $value"
}
close $report
