# abstract of a level for the one above: LEF, or one corner's Liberty in a
# session that loads only that corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VIEW_SOURCE).odb $::env(VIEW_SOURCE).sdc

if {$::env(VIEW_KIND) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
  exit
}

if {[file exists $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
} else {
  estimate_parasitics -placement
}
if {[regexp {^[4-6]_} $::env(VIEW_SOURCE)]} {
  set_propagated_clock [all_clocks]
}

# the model would count the port drivers into every arc, the clock's too
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNERS) $::env(VIEW_FILE)

# mean clock arrival at the registers, which the top's tree allows for
set count 0
set sum 0.0
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match *DF* [get_property [$pin instance] ref_name]]} {
    incr count
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
}
set file [open [file rootname $::env(VIEW_FILE)]_latency.tcl w]
puts $file [format "set tile_latency(%s) %.1f" $::env(CORNERS) [expr {$sum / $count}]]
close $file
