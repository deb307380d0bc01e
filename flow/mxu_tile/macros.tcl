# index buffers upright at the west and east ends with their pins facing
# inward, activation SRAMs back to back at the middle of the south edge with
# their pins facing west and east; fakeram pins lie on the macro's west edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set middle [expr {($left + $right) / 2}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
proc width_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set index [macros_of fakeram_256x128]
set activation [macros_of fakeram_256x64]
if {[llength $index] != 2 || [llength $activation] != 2} {
  error "macros: expected two fakeram_256x128 and two fakeram_256x64, found $index $activation"
}
set index_width [width_of fakeram_256x128]
set activation_width [width_of fakeram_256x64]

place_macro -macro_name [lindex $index 0] -location [list $left $bottom] -orientation MY
place_macro -macro_name [lindex $index 1] -location [list [expr {$right - $index_width}] $bottom] -orientation R0
place_macro -macro_name [lindex $activation 0] -location [list [expr {$middle - $activation_width}] $bottom] -orientation R0
place_macro -macro_name [lindex $activation 1] -location [list $middle $bottom] -orientation MY

# keep-outs: the tap step cuts rows by the same halo, and the blockage keeps
# the global placer out of it too
set keepout_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set keepout_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach name [concat $index $activation] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $keepout_x}] [expr {[$box yMin] - $keepout_y}] \
    [expr {[$box xMax] + $keepout_x}] [expr {[$box yMax] + $keepout_y}]
  puts [format "macros: %s %s at (%.3f %.3f) to (%.3f %.3f)" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
