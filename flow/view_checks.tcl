# Setup and hold arcs of a timing view, written again with the level's
# on-chip-variation derate and as tables over the transitions at the pins.
#
# write_timing_model sets the SDC's derating factors aside while it works, and
# it times the level with an ideal transition on every input and on the clock
# pin. Each setup or hold arc it writes from an input to the clock is one
# figure: the worst, over every endpoint that the input reaches, of the inner
# data delay less the capture clock's delay plus the register's own check.
# The level above derates the view's delay arcs as cell delays but never its
# check arcs, and it cannot apply the transitions that its own wires give the
# pins to a single figure. A path into the level was thus read 5% of its inner
# data and clock delay better than in flat timing, and a slow edge at a pin
# (the top drove some tile pins at 200 ps and more) better still.
#
# view_checks_write computes every check arc again the way the model writer
# does: first without the derate at ideal transitions, which must equal the
# figure that the model writer wrote, arc for arc, or the view is not
# written; then with the session's derate at every point of a grid of clock-pin
# and data-pin transitions. Each arc is rewritten as a table over
# related_pin_transition (the clock pin) and constrained_pin_transition (the
# input), which the level above looks up at the transitions it computes.
#
# It is called after write_timing_model and the latency measurement, since it
# sets its own port delays and transitions and removes the derates.

# the grid, in ps: the clock pins' transitions at the top have stayed under
# 100 ps, and the data pins' under the kit's 320 ps limit at SS
set ::view_checks_clock_slews {0 100}
set ::view_checks_data_slews {0 100 200 400}

proc view_checks_ps {value} {
  return [expr {$value * 1e12}]
}

# worst margin for each input, clock edge, check and input transition
proc view_checks_margins {inputs clocks} {
  set margins [dict create]
  foreach clock $clocks {
    set clock_name [get_name $clock]
    set related [get_full_name [lindex [get_property $clock sources] 0]]
    foreach other $clocks {
      unset_input_delay -clock $other $inputs
    }
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
      set port_name [get_full_name $port]
      foreach rf {rise fall} {
        foreach {side check} {max setup min hold} {
          set ends [find_timing_paths -${rf}_from $port -path_delay $side \
            -group_path_count 50 -endpoint_path_count 1]
          foreach end $ends {
            if {[$end is_unconstrained] || [$end is_output_delay]} {
              continue
            }
            set target [$end target_clk]
            if {$target eq "NULL" || [get_name $target] ne $clock_name} {
              continue
            }
            switch -- [[$end target_clk_edge] transition] {
              ^ { set edge rise }
              v { set edge fall }
              default { error "view checks: unknown clock edge at [get_full_name [$end pin]]" }
            }
            set arrival [view_checks_ps [$end data_arrival_time]]
            set latency [view_checks_ps [$end target_clk_delay]]
            set own [view_checks_ps [$end margin]]
            if {$side eq "max"} {
              set margin [expr {$arrival - $latency + $own}]
            } else {
              set margin [expr {$latency - $arrival + $own}]
            }
            set key [list $port_name $related $edge $check $rf]
            if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
              dict set margins $key $margin
            }
          }
        }
      }
    }
  }
  return $margins
}

proc view_checks_write {lib_file {report ""}} {
  set clocks [all_clocks]
  if {![llength $clocks]} {
    error "view checks: no clock in the session"
  }
  set clock_ports {}
  foreach clock $clocks {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1 || [llength [get_ports -quiet [get_full_name [lindex $sources 0]]]] != 1} {
      error "view checks: clock [get_name $clock] is not defined on one port"
    }
    lappend clock_ports [get_ports [get_full_name [lindex $sources 0]]]
  }
  set inputs [all_inputs -no_clocks]
  if {![llength $inputs]} {
    error "view checks: no data input in the session"
  }
  foreach clock $clocks {
    unset_output_delay -clock $clock [all_outputs]
  }
  set started [clock seconds]

  # the level's derate at each point of the grid
  set grid [dict create]
  foreach clock_slew $::view_checks_clock_slews {
    foreach data_slew $::view_checks_data_slews {
      set_input_transition $clock_slew $clock_ports
      set_input_transition $data_slew $inputs
      dict set grid $clock_slew,$data_slew [view_checks_margins $inputs $clocks]
    }
  }

  # the model's own figures: no derate, ideal transitions
  set_input_transition 0 [concat $inputs $clock_ports]
  unset_timing_derate
  set plain [view_checks_margins $inputs $clocks]
  dict for {point margins} $grid {
    if {[lsort [dict keys $margins]] ne [lsort [dict keys $plain]]} {
      error "view checks: the arcs found at $point ps differ from those at ideal transitions"
    }
  }
  set seconds [expr {[clock seconds] - $started}]

  set file [open $lib_file]
  set lines [split [read $file] "\n"]
  close $file
  set pin ""
  set related ""
  set check ""
  set edge ""
  set rf ""
  set rewritten 0
  set worst 0.0
  set seen [dict create]
  set out {}
  set table {}
  set template_written 0
  foreach line $lines {
    if {!$template_written && [regexp {^\s*cell\s*\(} $line]} {
      lappend out "  lu_table_template(view_check) \{"
      lappend out "    variable_1 : related_pin_transition;"
      lappend out "    variable_2 : constrained_pin_transition;"
      lappend out "    index_1(\"[join $::view_checks_clock_slews {, }]\");"
      lappend out "    index_2(\"[join $::view_checks_data_slews {, }]\");"
      lappend out "  \}"
      set template_written 1
    }
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set related ""
      set check ""
      set rf ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      if {[regexp {^(setup|hold)_(rising|falling)$} $type -> check direction]} {
        set edge [expr {$direction eq "rising" ? "rise" : "fall"}]
      } elseif {[regexp {^(setup|hold|recovery|removal)} $type]} {
        error "view checks: $pin has a $type arc, which this step does not rewrite"
      } else {
        set check ""
      }
    } elseif {$check ne "" && [regexp {^(\s*)(rise|fall)_constraint\((\w+)\)\s*\{} $line -> indent rf template]} {
      if {$template ne "scalar"} {
        error "view checks: $pin $check arc has a $template table, not a scalar"
      }
      set line "$indent${rf}_constraint(view_check) \{"
    } elseif {$check ne "" && $rf ne "" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent value]} {
      set key [list $pin $related $edge $check $rf]
      if {![dict exists $plain $key]} {
        error "view checks: the model has $key, which the search did not find"
      }
      set difference [expr {abs($value - [dict get $plain $key])}]
      if {$difference > 0.01} {
        error [format "view checks: %s is %.5f ps in the model and %.5f ps by the search" \
          $key $value [dict get $plain $key]]
      }
      set worst [expr {max($worst, $difference)}]
      set rows {}
      foreach clock_slew $::view_checks_clock_slews {
        set row {}
        foreach data_slew $::view_checks_data_slews {
          lappend row [format %.5f [dict get [dict get $grid $clock_slew,$data_slew] $key]]
        }
        lappend rows "\"[join $row {, }]\""
      }
      set line "${indent}values([join $rows {, }]);"
      set first [dict get [dict get $grid [lindex $::view_checks_clock_slews 0],[lindex $::view_checks_data_slews 0]] $key]
      set last [dict get [dict get $grid [lindex $::view_checks_clock_slews 0],[lindex $::view_checks_data_slews end]] $key]
      lappend table [format "%-28s %-8s %-5s %-4s %12.5f %12.5f %12.5f %+9.3f" [lindex $key 0] [lindex $key 1] $check $rf \
        $value $first $last [expr {$first - $value}]]
      dict set seen $key 1
      incr rewritten
      set rf ""
    }
    lappend out $line
  }
  if {!$template_written} {
    error "view checks: no cell group in $lib_file"
  }
  foreach key [dict keys $plain] {
    if {![dict exists $seen $key]} {
      error "view checks: the search found $key, which the model does not have"
    }
  }
  set file [open $lib_file w]
  puts -nonewline $file [join $out "\n"]
  close $file
  set header [format "%-28s %-8s %-5s %-4s %12s %12s %12s %9s" input clock check data model \
    "derated" "at [lindex $::view_checks_data_slews end] ps" shift]
  if {$report ne ""} {
    set file [open $report w]
    puts $file $header
    puts $file [join [lsort -real -decreasing -index end $table] "\n"]
    close $file
  }
  set shifts [lsort -real [lmap row $table {lindex $row end}]]
  puts [format "view checks: %d check arcs rewritten as %dx%d tables; the derate alone moved them by %+.2f to %+.2f ps;\
    the search met the model within %.5f ps on every arc (%d s)" $rewritten \
    [llength $::view_checks_clock_slews] [llength $::view_checks_data_slews] [lindex $shifts 0] [lindex $shifts end] $worst $seconds]
}
