# On-chip-variation derate for the check arcs of a timing view.
#
# write_timing_model sets the SDC's derating factors aside while it works, so
# the setup and hold arcs it writes from each input to the clock carry the
# level's internal data and clock delays without set_timing_derate. The level
# above derates the view's delay arcs as cell delays, but never its check
# arcs, so a path into the level is read 5% of its inner data and clock delay
# better than in flat timing, at setup and at hold alike.
#
# view_derate_checks computes each check arc again the way the model writer
# does (the worst margin over every endpoint that the input reaches:
# data arrival minus the capture clock's delay plus the check's own margin),
# once without the derate and once with the session's derate, and rewrites
# the arc in the written Liberty with the derated figure. The figure without
# the derate must equal the one the model writer wrote, arc for arc, or the
# view is not written: that holds the method to the writer's own.
#
# It is called after write_timing_model and the latency measurement, since it
# replaces the session's port delays and removes its derates.

proc view_derate_seconds_to_ps {value} {
  return [expr {$value * 1e12}]
}

# worst margin a clock, input transition and check of every input
proc view_derate_margins {inputs clocks} {
  set margins [dict create]
  foreach clock $clocks {
    set clock_name [get_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
      error "view derate: clock $clock_name has [llength $sources] sources, not one port"
    }
    set related [get_full_name [lindex $sources 0]]
    if {[llength [get_ports -quiet $related]] != 1} {
      error "view derate: clock $clock_name is not defined on a port"
    }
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
              default { error "view derate: unknown clock edge at [get_full_name [$end pin]]" }
            }
            set arrival [view_derate_seconds_to_ps [$end data_arrival_time]]
            set latency [view_derate_seconds_to_ps [$end target_clk_delay]]
            set own [view_derate_seconds_to_ps [$end margin]]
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

proc view_derate_checks {lib_file {report ""}} {
  set clocks [all_clocks]
  if {![llength $clocks]} {
    error "view derate: no clock in the session"
  }
  set inputs [all_inputs -no_clocks]
  if {![llength $inputs]} {
    error "view derate: no data input in the session"
  }
  foreach clock $clocks {
    unset_output_delay -clock $clock [all_outputs]
  }
  set started [clock seconds]
  set derated [view_derate_margins $inputs $clocks]
  unset_timing_derate
  set plain [view_derate_margins $inputs $clocks]
  set seconds [expr {[clock seconds] - $started}]

  if {[lsort [dict keys $derated]] ne [lsort [dict keys $plain]]} {
    error "view derate: the arcs found with and without the derate differ"
  }

  # the model's check arcs, pin by pin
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
  set largest 0.0
  set seen [dict create]
  set out {}
  set table {}
  foreach line $lines {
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
        error "view derate: $pin has a $type arc, which this script does not rewrite"
      } else {
        set check ""
      }
    } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)\s*\{} $line -> rf template]} {
      if {$check ne "" && $template ne "scalar"} {
        error "view derate: $pin $check arc has a $template table, not a scalar"
      }
    } elseif {$check ne "" && $rf ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head value tail]} {
      set key [list $pin $related $edge $check $rf]
      if {![dict exists $plain $key]} {
        error "view derate: the model has $key, which the search did not find"
      }
      set difference [expr {abs($value - [dict get $plain $key])}]
      if {$difference > 0.01} {
        error [format "view derate: %s is %.5f ps in the model and %.5f ps by the search" \
          $key $value [dict get $plain $key]]
      }
      set worst [expr {max($worst, $difference)}]
      set shift [expr {[dict get $derated $key] - [dict get $plain $key]}]
      set largest [expr {max($largest, $shift)}]
      set line [format "%s%.5f%s" $head [expr {$value + $shift}] $tail]
      lappend table [format "%-28s %-8s %-5s %-4s %12.5f %12.5f %+9.3f" [lindex $key 0] [lindex $key 1] $check $rf \
        $value [expr {$value + $shift}] $shift]
      dict set seen $key 1
      incr rewritten
      set rf ""
    }
    lappend out $line
  }
  foreach key [dict keys $plain] {
    if {![dict exists $seen $key]} {
      error "view derate: the search found $key, which the model does not have"
    }
  }
  set file [open $lib_file w]
  puts -nonewline $file [join $out "\n"]
  close $file
  if {$report ne ""} {
    set file [open $report w]
    puts $file [format "%-28s %-8s %-5s %-4s %12s %12s %9s" input clock check data model derated shift]
    puts $file [join [lsort -real -decreasing -index end $table] "\n"]
    close $file
  }
  puts [format "view derate: %d check arcs rewritten with the derate, largest shift %+.2f ps;\
    the search met the model within %.5f ps on every arc (%d s)" $rewritten $largest $worst $seconds]
}
