# port buffers for the scan outputs: the chains are stitched after the flow
# has buffered the ports, so each scan output gets its buffer here, before
# global route, placed inside the core at the point nearest its pin
proc buffer_scan_outputs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match scan_out* [$bterm getName]]} {
      continue
    }
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($cx, [$core xMin] + $dbu), [$core xMax] - $dbu) / double($dbu)}]
    set y [expr {min(max($cy, [$core yMin] + $dbu), [$core yMax] - $dbu) / double($dbu)}]
    insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell BUFx4f_ASAP7_75t_R \
      -location [list $x $y] -buffer_name scan_out_buffer_$count -net_name scan_out_net_$count
    incr count
  }
  puts "scan_out_buffers: $count scan outputs buffered"
  return $count
}
