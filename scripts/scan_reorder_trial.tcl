# trial, not part of the flow (runs cluster-cts-11 and cluster-grt-13 in
# runs/cluster_clock_tree.rst): sourced in flow/mxu_cluster/post_cts.tcl just
# before flow/post_cts.tcl, followed by scan_reorder_by_leaf, in a separate
# build. It cut the hold cells after the tree from 3,346 to 1,051, but the
# repair after global route, at its 25 ps hold margin, then put a cell on most
# links inside a leaf as well, and the level ended global route with 7,937
# hold cells against 8,099, so the flow does not use it.
#
# scan chains ordered by clock leaf once the tree is built: a shift path from
# a register to the next on a chain meets hold only by the launch's
# clock-to-output, so each link between two leaves whose arrivals differ
# needs delay cells, and a link inside one leaf needs none. Each chain keeps
# its registers, its ports and its length; its registers are grouped by the
# net that clocks them, the groups in the order in which the chain first
# reached them and each group's registers in their order on the chain
proc scan_driver_flop {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return "NULL"
  }
  set inst [$driver getInst]
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$driver getMTerm] getName] eq "QN"} {
    return $inst
  }
  return "NULL"
}

# the scan registers that a net feeds at SI, directly or through the
# buffers that placement's repair put on the net
proc scan_si_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      lappend found $inst
    } elseif {[string match BUF* $master] && $depth < 8} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[scan_si_loads $out [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# the registers of one chain, from its scan input net, in order
proc scan_chain_members {head} {
  set members {}
  set net $head
  set seen [dict create]
  while {1} {
    set next [scan_si_loads $net 0]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "scan_reorder: net [$net getName] feeds [llength $next] scan inputs"
    }
    set flop [lindex $next 0]
    if {[dict exists $seen [$flop getName]]} {
      error "scan_reorder: chain loops at [$flop getName]"
    }
    dict set seen [$flop getName] 1
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $members
}

# what connects a chain's last register to its scan output: the port itself
# ("PORT") or the input of the buffer chain that ends on it; NULL if neither
proc scan_port_load {net port depth} {
  if {[lsearch -exact [$net getBTerms] $port] >= 0} {
    return PORT
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || $depth >= 8} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && [scan_port_load $out $port [expr {$depth + 1}]] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# buffers that fed only scan inputs are left without a load: remove them,
# and any buffer that fed only those
proc scan_remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set gone {}
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} {
        continue
      }
      if {[llength [$out getBTerms]] > 0} {
        continue
      }
      set loads 0
      foreach iterm [$out getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          incr loads
        }
      }
      if {$loads == 0 && [$out getSigType] ne "CLOCK"} {
        lappend gone $inst $out
      }
    }
    if {[llength $gone] == 0} {
      break
    }
    foreach {inst net} $gone {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  if {$removed > 0} {
    puts "scan_reorder: $removed buffers left without a load removed"
  }
}

proc scan_reorder_by_leaf {} {
  set block [ord::get_db_block]
  set total_links 0
  set cross_before 0
  set cross_after 0
  set chains 0
  # the level's own chains come first (SCAN_CHAINS: a clock and a count, each)
  set own 0
  foreach {clock count} $::env(SCAN_CHAINS) {
    incr own $count
  }
  for {set index 0} {$index < $own} {incr index} {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "scan_reorder: no scan_in\[$index\] or scan_out\[$index\]"
    }
    # head: the scan input's net, or that of its port buffer
    set head [$in_port getNet]
    set loads {}
    foreach iterm [$head getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set head [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    set members [scan_chain_members $head]
    if {[llength $members] == 0} {
      error "scan_reorder: chain $index has no registers"
    }
    # tail: the last register's output must reach the scan output, through
    # the port buffer or directly
    set tail_net [[[lindex $members end] findITerm QN] getNet]
    set tail_load [scan_port_load $tail_net $out_port 0]
    if {$tail_load eq "NULL"} {
      error "scan_reorder: chain $index does not end on scan_out\[$index\]"
    }

    # groups by clock net, in the order first reached
    set groups [dict create]
    set leaf_of {}
    foreach flop $members {
      set clock [[[$flop findITerm CLK] getNet] getName]
      dict lappend groups $clock $flop
      lappend leaf_of $clock
    }
    for {set i 1} {$i < [llength $leaf_of]} {incr i} {
      if {[lindex $leaf_of $i] ne [lindex $leaf_of [expr {$i - 1}]]} {
        incr cross_before
      }
    }
    set ordered {}
    dict for {clock flops} $groups {
      lappend ordered {*}$flops
    }
    incr cross_after [expr {[dict size $groups] - 1}]
    incr total_links [expr {[llength $members] - 1}]

    # wire the chain again in the new order
    foreach flop $ordered {
      [$flop findITerm SI] disconnect
    }
    set net $head
    foreach flop $ordered {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }
    if {$tail_load eq "PORT"} {
      $out_port disconnect
      $out_port connect $net
    } else {
      $tail_load disconnect
      $tail_load connect $net
    }
    scan_remove_unloaded_buffers
    if {[llength [scan_chain_members $head]] != [llength $members]} {
      error "scan_reorder: chain $index lost registers"
    }
    puts [format "scan_reorder: chain %d, %d registers on %d clock nets" $index [llength $members] [dict size $groups]]
    incr chains
  }
  if {$chains == 0} {
    error "scan_reorder: no scan chain found"
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  if {$total_links + $chains != $scan_flops} {
    error "scan_reorder: the chains hold [expr {$total_links + $chains}] of $scan_flops scan registers"
  }
  puts [format "scan_reorder: %d chains, %d links, %d between clock nets before and %d after" \
    $chains $total_links $cross_before $cross_after]
}
