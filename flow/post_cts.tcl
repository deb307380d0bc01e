set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return [$net getName]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [$net getName]
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
  }
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# each SRAM onto the nearest leaf buffer of its own clock's tree
foreach entry $::sram_clock_pins {
  lassign $entry name net_name
  set iterm [[$block findInst $name] findITerm clk]
  set pin [$iterm getBBox]
  set best ""
  set best_distance 1e12
  foreach leaf [$block getInsts] {
    if {![string match clkbuf_leaf_* [$leaf getName]]} {
      continue
    }
    set box [$leaf getBBox]
    set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
    if {$distance >= $best_distance} {
      continue
    }
    set leaf_net [[$leaf findITerm Y] getNet]
    if {[clock_root $leaf_net] eq $net_name && [drives_registers $leaf_net]} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "post_cts: no leaf buffer of $net_name for $name"
  }
  $iterm connect [[$best findITerm Y] getNet]
  puts [format "post_cts: %s clocked from %s, %.1f um away" $name [$best getName] [expr {$best_distance / double($dbu)}]]
}

# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# delay cells serve the hold repair better than buffers, mostly on scan inputs
unset_dont_use [get_lib_cells HB*]
repair_timing_helper
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement
