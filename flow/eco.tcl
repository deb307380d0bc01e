# ECO on the routed database: threshold swaps first (an LVT cell has the
# RVT cell's footprint and pins, so the routing stands as it is), then hold
# cells where hold is within the level's margin. The resizer stopped with a
# fault in the global router's database callback when it edited the routed
# database directly; eco_hold.tcl wraps its edits in an incremental global route
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set out $::env(ECO_RESULTS)
file mkdir $out

# the kit has one set of extraction rules, so both corners read the same file
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# the constraints come after the parasitics, since the port delays count from
# the register nearest the mean clock arrival as extracted, which is the one
# that sign-off chooses (sourced before, the cluster's reference lay 16.5 ps
# earlier than sign-off's, cluster-signoff-11)
set ::clock_tree_built 1
source $::env(FLOW_SDC)

proc to_lvt {cell} {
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

proc path_cells {ends} {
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
  return [lsort -unique $names]
}

set block [ord::get_db_block]
# the setup fixes (threshold swaps here and in eco_setup.tcl, repeaters in
# eco_hold.tcl) may work to a wider margin than the hold repair's setup guard
set margin [env_var_or_empty ECO_SWAP_MARGIN]
if {$margin eq ""} {
  set margin $::env(ECO_SETUP_MARGIN)
}
puts [format "eco: before, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# setup: every RVT cell on a path within the margin
set swapped 0
for {set round 0} {$round < 10} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
  set count 0
  foreach name [path_cells $ends] {
    set cell [$block findInst $name]
    if {$cell ne "NULL"} {
      incr count [to_lvt $cell]
    }
  }
  incr swapped $count
  puts [format "eco: round %d, %d endpoints within %s ps, %d cells to LVT, setup now %.1f ps" \
    $round [llength $ends] $margin $count [sta::worst_slack -max]]
  if {$count == 0} {
    break
  }
}

# slew: the driver of every pin over its limit
set report $out/slew_violators.rpt
report_check_types -max_slew -violators > $report
set file [open $report]
set pins [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+} [read $file]]
close $file
set drivers 0
foreach {line pin} $pins {
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
    foreach instance [get_cells -quiet -of_objects $driver] {
      set cell [$block findInst [get_full_name $instance]]
      if {$cell ne "NULL"} {
        incr drivers [to_lvt $cell]
      }
    }
  }
}
puts "eco: [expr {[llength $pins] / 2}] pins over the slew limit, $drivers drivers to LVT"

puts [format "eco: after %d swaps, setup %.1f ps, hold %.1f ps" $swapped [sta::worst_slack -max] [sta::worst_slack -min]]
# hold: where the routed level is within its margin, hold cells placed and
# routed on this database (eco_hold.tcl; it changes nothing otherwise)
if {[env_var_or_empty ECO_HOLD_MARGIN] ne ""} {
  source $::env(PROJECT_DIR)/flow/eco_hold.tcl
}

orfs_write_db $out/6_1_fill.odb
orfs_write_sdc $out/6_1_fill.sdc
