set root [file normalize [file join [file dirname [info script]] ..]]
proc fail {message} {
  puts "channel width: $message"
  exit 1
}
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set path [setting CHANNEL_ODB $root/build/mxu_cluster/final.odb]
set limit [setting CHANNEL_LIMIT 12.0]
if {![file readable $path]} {
  fail "$path is missing"
}
read_db $path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tile macros by instance name
set boxes {}
foreach name {u_tile0 u_tile1 u_tile2 u_tile3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "mxu_tile" || ![$inst isPlaced]} {
    fail "$name is no placed instance of mxu_tile in $path"
  }
  set box [$inst getBBox]
  dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The gap between two tiles that face each other across x is a plain channel.
# Across y the tile rows face the spine, which holds logic and the staging
# SRAMs, so its height is reported only.
set failures 0
set names [dict keys $boxes]
for {set i 0} {$i < 4} {incr i} {
  for {set j [expr {$i + 1}]} {$j < 4} {incr j} {
    lassign [dict get $boxes [lindex $names $i]] ax0 ay0 ax1 ay1
    lassign [dict get $boxes [lindex $names $j]] bx0 by0 bx1 by1
    set pair "[lindex $names $i]-[lindex $names $j]"
    set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      incr failures
      puts "channel $pair: tiles overlap (limit $limit um) FAIL"
    } elseif {$overlap_y > 0} {
      set width [expr {double(max($bx0 - $ax1, $ax0 - $bx1)) / $dbu}]
      set ok [expr {$width <= $limit}]
      incr failures [expr {!$ok}]
      puts [format "channel %s: %.3f um (limit %g um) %s" $pair $width $limit [expr {$ok ? "PASS" : "FAIL"}]]
    } elseif {$overlap_x > 0} {
      set height [expr {double(max($by0 - $ay1, $ay0 - $by1)) / $dbu}]
      puts [format "spine %s: %.3f um between the tile rows (about 92 um planned) INFO" $pair $height]
    }
  }
}
if {$failures} {
  exit 1
}
