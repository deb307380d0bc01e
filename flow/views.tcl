# abstract of a level for the one above: LEF, or one corner's Liberty in a
# session that loads only that corner
source $::env(SCRIPTS_DIR)/load.tcl

# every view opens with a line that names its generator, so that a copy
# committed for the level above says what wrote it; the line holds nothing
# that changes from run to run, so a rebuilt view equals the committed one
proc views_header {file open close} {
  set in [open $file]
  set text [read $in]
  close $in
  set out [open $file w]
  puts $out "$open Generated file: $::env(DESIGN_NAME) [file tail $file], written by flow/views.tcl (make views) from the level's final database; the copy in views/ is refreshed by make views-commit. Do not edit.$close"
  puts -nonewline $out $text
  close $out
}

# the views come from the level's constraints without their port drivers
# (set_driving_cell): a model written with them counts the driver into every
# arc, the clock's too, and the level above drives the ports with its own
# cells. write_sdc continues a long object list on the next line with a
# backslash, so whole commands are read before one is dropped. The port delays
# go too: the model writer sets them aside in any case (the tile's view at
# 4_cts came out the same with and without them), and the derate step below
# sets its own, with no delay given against a reference pin left to replace
set sdc_name $::env(VIEW_SOURCE)_views_$::env(VIEW_KIND)
if {$::env(VIEW_KIND) eq "lib"} {
  append sdc_name _$::env(CORNERS)
}
append sdc_name .sdc
set in [open $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).sdc]
set out [open $::env(RESULTS_DIR)/$sdc_name w]
set command ""
set dropped 0
set port_delays 0
foreach line [split [read $in] "\n"] {
  append command $line "\n"
  if {[string index $line end] eq "\\"} {
    continue
  }
  if {[regexp {^\s*set_driving_cell\s} $command]} {
    incr dropped
  } elseif {[regexp {^\s*set_(input|output)_delay\s} $command]} {
    incr port_delays
  } else {
    puts -nonewline $out $command
  }
  set command ""
}
close $in
close $out
if {$command ne ""} {
  error "views: $::env(VIEW_SOURCE).sdc ends inside a continued command"
}
puts "views: $dropped set_driving_cell and $port_delays port delay commands left out of $sdc_name"
load_design $::env(VIEW_SOURCE).odb $sdc_name

if {$::env(VIEW_KIND) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
  views_header $::env(VIEW_FILE) "#" ""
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
puts $file "# Generated file: mean clock arrival at the registers of $::env(DESIGN_NAME) at $::env(CORNERS), written by flow/views.tcl (make views); the copy in views/ is refreshed by make views-commit. Do not edit."
puts $file [format "set tile_latency(%s) %.1f" $::env(CORNERS) [expr {$sum / $count}]]
close $file

# the check arcs again, derated and over the pins' transitions
# (flow/view_checks.tcl); this replaces
# the session's port delays and derates, so it comes last
source $::env(PROJECT_DIR)/flow/view_checks.tcl
view_checks_write $::env(VIEW_FILE) $::env(REPORTS_DIR)/views_$::env(CORNERS)_checks.rpt
views_header $::env(VIEW_FILE) "/*" " */"
