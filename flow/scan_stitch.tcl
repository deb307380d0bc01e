# scan chains by placement after global placement: the scan flops of each
# clock are cut into strips along the edge that holds the scan ports, one strip
# a chain, and each chain runs away from the edge through one half of its strip
# and back through the other, so that both of its ends lie near the ports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock port behind a register, through buffers and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver findITerm CLK]
    if {$source eq "NULL"} {
      set source [$driver findITerm A]
    }
    if {$source eq "NULL"} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

# the only load of a net that is a buffer, or NULL
proc lone_buffer_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [lindex $loads 0]
  }
  return "NULL"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return "NULL"
}

# scan flops by clock port
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend flops [clock_port $inst] [list $x $y $inst]
  }
}

set first_chain 0
foreach {clock chains} $::env(SCAN_CHAINS) {
  if {![dict exists $flops $clock]} {
    error "scan: no scan flops on $clock"
  }
  # along the port edge: x for ports on the north edge, y for the west edge
  set along [expr {$::env(SCAN_PORT_EDGE) eq "north" ? 0 : 1}]
  set across [expr {1 - $along}]
  set members [lsort -integer -index $along [dict get $flops $clock]]
  set count [llength $members]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set index [expr {$first_chain + $chain}]
    set strip [lrange $members [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set outward [lsort -integer -index $across [lrange $strip 0 [expr {$half - 1}]]]
    set back [lsort -integer -index $across [lrange $strip $half end]]
    if {$::env(SCAN_PORT_EDGE) eq "north"} {
      set outward [lreverse $outward]
    } else {
      set back [lreverse $back]
    }
    set ordered [concat $outward $back]

    # head: the scan input port's net, without a buffer that drives nothing else
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $port connect $net
    }
    set buffer [lone_buffer_load $net]
    if {$buffer ne "NULL"} {
      set net [[[$buffer getInst] findITerm Y] getNet]
    }
    foreach entry $ordered {
      set flop [lindex $entry 2]
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$flop findITerm QN] getNet]
    }

    # tail: the scan output port, or its port buffer, now driven by the last flop
    set port [$block findBTerm "scan_out\[$index\]"]
    set tie [driver_of [$port getNet]]
    if {$tie ne "NULL" && [string match BUF* [[[$tie getInst] getMaster] getName]]} {
      set input [[$tie getInst] findITerm A]
      set tie [driver_of [$input getNet]]
      $input disconnect
      $input connect $net
    } else {
      $port disconnect
      $port connect $net
    }
    if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
      set loads 0
      foreach iterm [[$tie getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [[$tie getNet] getBTerms]] == 0} {
        set unused [$tie getNet]
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $unused
      }
    }
    puts "scan: chain $index on $clock, [llength $ordered] flops"
  }
  incr first_chain $chains
}
