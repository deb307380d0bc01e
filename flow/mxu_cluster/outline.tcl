# cluster outline from the tile's abstract: two rows of two tiles around a
# spine, the channel between the tiles of a row, and a margin on the common
# grid of rows and M4 tracks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [[ord::get_db] findMaster mxu_tile]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]

set row_height 0.27
set spine [expr {ceil($::env(SPINE_HEIGHT) / $row_height) * $row_height}]
set margin 2.16
# the east tiles start on the M5 track grid, as place_macro puts them
set channel [expr {ceil(($margin + $tile_width + $::env(TILE_CHANNEL)) / 0.048) * 0.048 - $margin - $tile_width}]
set width [expr {ceil((2 * $tile_width + $channel) / 0.054) * 0.054}]
set height [expr {2 * $tile_height + $spine}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
set ::env(SPINE_BOTTOM) [expr {$margin + $tile_height}]
set ::env(SPINE_TOP) [expr {$margin + $tile_height + $spine}]
puts [format "outline: tile %.3f x %.3f um, channel %.3f um, spine %.2f um, core %.3f x %.3f um" \
  $tile_width $tile_height $channel $spine $width $height]
