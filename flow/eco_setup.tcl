# after the ECO's route (eco.tcl): setup again, on the level's own extraction
# of the routed wires (eco_extract.tcl). The ECO's swaps are judged on the parasitics of the
# route before it, and a level whose every wire is routed again
# (ECO_REROUTE_ALL) can lose a few picoseconds (cluster-eco-5: +5.8 ps in the
# ECO's session, -0.76 ps at sign-off). Each RVT cell on a path within the
# margin goes to LVT, whose footprint and pins are the RVT cell's, so no wire
# changes; a level already within its margin is left as it is
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# extracted in a session of its own (eco_extract.tcl): a database written
# after extraction in the same session failed the routing check
set spef $::env(RESULTS_DIR)/eco_setup.spef
if {![file exists $spef]} {
  error "eco_setup: no $spef from eco_extract.tcl"
}
# the kit has one set of extraction rules, so both corners read the same file
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# constraints after the parasitics, as in eco.tcl
set ::clock_tree_built 1
source $::env(FLOW_SDC)

proc eco_setup_to_lvt {cell} {
  set master [[$cell getMaster] getName]
  if {![regsub {_R$} $master {_L} faster]} {
    return 0
  }
  set lvt [[ord::get_db] findMaster $faster]
  if {$lvt eq "NULL"} {
    return 0
  }
  $cell swapMaster $lvt
  return 1
}

set block [ord::get_db_block]
set margin [env_var_or_empty ECO_SWAP_MARGIN]
if {$margin eq ""} {
  set margin $::env(ECO_SETUP_MARGIN)
}
puts [format "eco_setup: routed level, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
set swapped 0
for {set round 0} {$round < 10} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
  set names {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      # a port is no cell's pin: get_cells would look its name up as a net's
      # (scan_out[0] has none, and clk's net holds the clock's root cells)
      if {[$pin is_top_level_port]} {
        continue
      }
      foreach cell [get_cells -quiet -of_objects $pin] {
        lappend names [get_full_name $cell]
      }
    }
  }
  set count 0
  foreach name [lsort -unique $names] {
    set cell [$block findInst $name]
    if {$cell ne "NULL"} {
      incr count [eco_setup_to_lvt $cell]
    }
  }
  incr swapped $count
  puts [format "eco_setup: round %d, %d endpoints within %s ps, %d cells to LVT, setup now %.1f ps" \
    $round [llength $ends] $margin $count [sta::worst_slack -max]]
  if {$count == 0} {
    break
  }
}
puts [format "eco_setup: after %d swaps, setup %.1f ps, hold %.1f ps" $swapped [sta::worst_slack -max] [sta::worst_slack -min]]
if {$swapped > 0} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
file delete $spef
