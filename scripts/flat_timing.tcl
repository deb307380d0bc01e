set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc fail {message} {
  puts "flat timing: $message"
  exit 1
}
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc readable {path} {
  if {![file readable $path]} {
    fail "$path is missing"
  }
  return $path
}
proc input_file {name default} {
  return [readable [setting $name $default]]
}
proc result {name value limit ok} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%s: %s (limit %s) %s" $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]]
}

# inputs
set tile_netlist [input_file TILE_NETLIST $root/build/mxu_tile/final.v]
set tile_spef [input_file TILE_SPEF $root/build/mxu_tile/final.spef]
set cluster_netlist [input_file CLUSTER_NETLIST $root/build/mxu_cluster/final.v]
set cluster_spef [input_file CLUSTER_SPEF $root/build/mxu_cluster/final.spef]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set sdc [input_file FLAT_SDC $root/constraints/mxu_cluster_$mode.sdc]
set reports [setting FLAT_REPORTS $root/build/flat_timing]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
set scene "$mode $corner"
file mkdir $reports
set prefix [file join $reports ${mode}_$corner]

set marks(start) [clock seconds]
proc run_times {} {
  global marks
  set times {}
  set last $marks(start)
  foreach step {read constraints slack crossings} {
    if {[info exists marks($step)]} {
      lappend times "$step [expr {$marks($step) - $last}] s"
      set last $marks($step)
    }
  }
  return [join $times ", "]
}

# liberty of the corner; the SRAM views are typical only
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
switch $corner {
  slow { set process SS }
  fast { set process FF }
  default { fail "FLAT_CORNER must be slow or fast, not $corner" }
}
set libraries {}
foreach vt {L R SL} {
  foreach {family version suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 ""} {
    lappend libraries [readable $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_$version.lib$suffix]
  }
}

# An ICG held open by scan_en passes no rising edge in OpenSTA, because the
# condition on its falling arc switches off the plain arc. The session reads
# copies without that condition, so the gated registers stay clocked in shift.
set mended {}
set gates 0
file mkdir $prefix.liberty
foreach library $libraries {
  if {[string match *_SEQ_* [file tail $library]]} {
    set file [open $library]
    set text [read $file]
    close $file
    set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count} {
      set library [file join $prefix.liberty [file tail $library]]
      set file [open $library w]
      puts -nonewline $file $text
      close $file
      incr gates $count
    }
  }
  lappend mended $library
}
if {!$gates} {
  fail "no ICG arc to mend in the $process sequential libraries"
}
set libraries $mended
lappend libraries [input_file SRAM_LIB_WIDE $platform/lib/NLDM/fakeram_256x128.lib]
lappend libraries [input_file SRAM_LIB_NARROW $platform/lib/NLDM/fakeram_256x64.lib]
foreach library $libraries {
  read_liberty $library
}

# both netlists, the tile as a hierarchical instance four times
read_verilog $tile_netlist
read_verilog $cluster_netlist
link_design mxu_cluster
foreach tile $tiles {
  set instance [get_cells -quiet $tile]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "mxu_tile"} {
    fail "$tile is no instance of mxu_tile in $cluster_netlist"
  }
}

# The top's SPEF goes first. Read after the tiles' own, it leaves every net that
# crosses a tile port cut at the port, and OpenSTA then drops the inner part.
sta::redirect_string_begin
set status [catch {
  read_spef $cluster_spef
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
} message]
set spef_messages [sta::redirect_string_end]
if {$status} {
  fail "read_spef: $message"
}
set spef_warnings [lsearch -all -inline -regexp [split $spef_messages \n] {^Warning}]

set marks(read) [clock seconds]

# every loaded net annotated; a driver with no load (clkload cells) has no wire
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  fail "report_parasitic_annotation gave no counts"
}
set section ""
set loaded {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
    continue
  }
  if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend loaded $name
      continue
    }
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        lappend loaded $name
        break
      }
    }
    $connected finish
  } elseif {$section eq "partially" && [regexp {^ (\S+)$} $line -> name]} {
    lappend partial $name
  }
}
set file [open $prefix.unannotated w]
puts $file $spef_messages
puts $file $annotation
close $file
result "flat SPEF warnings $scene" [llength $spef_warnings] 0 [expr {![llength $spef_warnings]}]
result "flat unannotated loaded nets $scene" [llength $loaded] 0 [expr {[llength $loaded] == 0}]
result "flat partially annotated nets $scene" [llength $partial] 0 [expr {[llength $partial] == 0}]
puts "flat timing: $unannotated_count drivers without parasitics, [expr {$unannotated_count - [llength $loaded]}] of them with no load"
foreach line [lrange $spef_warnings 0 2] {
  puts "  $line"
}
foreach name [lrange [concat $loaded $partial] 0 4] {
  puts "  not annotated: $name"
}

# constraints as sign-off reads them after the tree, with the SRAM derate of 10%
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set srams [get_lib_cells */fakeram_*]
if {[llength $srams] != 2} {
  fail "expected the two fakeram views, found [llength $srams]"
}
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

set marks(constraints) [clock seconds]

# Port budgets count from the mean clock arrival. Here it takes in the tiles'
# registers and the SRAMs, which sign-off leaves out as macros, so both means are shown.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "flat timing: $clock ports count from $pin"
}
dict for {clock pins} [::clock_arrival::latencies] {
  set every {}
  set own {}
  dict for {pin corners} $pins {
    set arrival [sta::time_sta_ui [lindex [dict values $corners] 0]]
    lappend every $arrival
    if {![string match u_tile?/* [get_full_name $pin]] && ![string match fakeram_* [[[$pin instance] cell] name]]} {
      lappend own $arrival
    }
  }
  if {[llength $own]} {
    puts [format "flat timing: %s mean arrival %.1f ps over %d registers, %.1f ps over the top's own %d" $clock \
      [expr {[tcl::mathop::+ {*}$every] / [llength $every]}] [llength $every] \
      [expr {[tcl::mathop::+ {*}$own] / [llength $own]}] [llength $own]]
  }
}

# slack of the whole design
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  result "flat $check WNS $scene" [format "%.1f ps" $worst] 0 [expr {$worst >= 0}]
  result "flat $check TNS $scene" [format "%.1f ps" $total] 0 [expr {$total >= 0}]
  report_checks -path_delay $side -group_path_count 20 -fields {cap slew} -digits 1 > $prefix.$check.rpt
}

set marks(slack) [clock seconds]

# worst paths across a tile port, found through the loads on the far side of each port net
set crossing {}
foreach tile $tiles {
  foreach port [get_pins $tile/*] {
    if {[get_full_name $port] eq "$tile/clk"} {
      continue
    }
    set inward [expr {[get_property $port direction] eq "input"}]
    set connected [$port connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      set inside [string match $tile/* [get_full_name $pin]]
      if {[$pin is_leaf] && [$pin is_load] && $inside == $inward} {
        lappend crossing $pin
      }
    }
    $connected finish
  }
}
if {![llength $crossing]} {
  fail "no load found across the tile ports"
}
foreach {check side} {setup max hold min} {
  set slacks {}
  foreach pin $crossing {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && $slack < 1e6} {
      lappend slacks [list $slack $pin]
    }
  }
  if {![llength $slacks]} {
    fail "no constrained $check path crosses a tile port"
  }
  set slacks [lsort -real -index 0 $slacks]
  set worst [lindex $slacks 0 0]
  result "flat $check across tiles $scene" [format "%.1f ps" $worst] 0 [expr {$worst >= 0}]
  set pins [lmap entry [lrange $slacks 0 4] {lindex $entry 1}]
  set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    puts [format "  %8.1f ps  %s -> %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  sta::redirect_file_begin $prefix.$check.boundary.rpt
  sta::report_path_ends $ends
  sta::redirect_file_end
}
set marks(crossings) [clock seconds]

if {$failures} {
  puts "flat timing $scene: $failures failed, reports in $reports, [run_times]"
  exit 1
}
puts "flat timing $scene: all passed, reports in $reports, [run_times]"
