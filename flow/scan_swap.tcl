# scan flops in place of the plain ones, since scan_replace fails on asap7
# synchronizer and reset registers named by SCAN_KEEP stay plain flops
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set keep 0
  foreach pattern $::env(SCAN_KEEP) {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no SDFHx${drive}_ASAP7_75t_$vt for $name"
  }
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    error "scan: $name drives nothing"
  }
  odb::dbInst_destroy $inst

  # until the chains are stitched, each flop shifts its own output back in
  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm QN] connect $output
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $output
  incr swapped
}

puts "scan: $swapped flops swapped to SDFH, [llength $kept] kept plain"
foreach name [lsort $kept] {
  puts "scan: kept $name"
}

# exceptions named the replaced flops' pins, so the constraints are read again
source $::env(FLOW_SDC)
