set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts "accumulate loop: $message, FAIL"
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
proc relative {path} {
  return [string map [list $::root/ ""] $path]
}

# a tool step that must end without an error or a warning
proc checked {label command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set output [sta::redirect_string_end]
  if {$status} {
    fail "$label: $message"
  }
  set complaints [lsearch -all -inline -regexp [split $output \n] {^(Error|Warning)}]
  if {[llength $complaints]} {
    fail "$label: [lindex $complaints 0]"
  }
}

# inputs
set netlist [readable [setting TILE_NETLIST $root/build/mxu_tile/final.v]]
set spef [readable [setting TILE_SPEF $root/build/mxu_tile/final.spef]]
set sdc [readable [setting LOOP_SDC $root/constraints/mxu_tile_func.sdc]]
set reports [setting LOOP_REPORTS $root/build/accumulate_loop]
file mkdir $reports

# exceptions and constants in the SDC text
set exception_commands {
  set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing
  set_case_analysis set_logic_zero set_logic_one set_logic_dc
}
set sdc_commands {
  set source current_design set_units
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_sense set_sense set_clock_gating_check group_path
  set_input_delay set_output_delay set_driving_cell set_drive set_load set_input_transition
  set_max_transition set_max_capacitance set_max_fanout set_timing_derate set_operating_conditions
  set_wire_load_model set_wire_load_mode set_ideal_network set_ideal_latency set_ideal_transition
  proc namespace if foreach for while
}
set exception_word "\\m([join $exception_commands |])\\M"
proc sdc_exceptions {path} {
  lappend ::sdc_files [relative $path]
  set file [open [readable $path]]
  set lines [split [read $file] \n]
  close $file
  set found {}
  set command ""
  set number 0
  foreach line $lines {
    incr number
    if {$command eq ""} {
      set start $number
    }
    append command $line \n
    if {[string index $line end] eq "\\" || ![info complete $command]} {
      continue
    }
    set text [string trim $command]
    set command ""
    if {$text eq "" || [string index $text 0] eq "#"} {
      continue
    }
    regexp {^(\S+)} $text -> name
    set location [relative $path]:$start
    if {$name in $::exception_commands} {
      lappend found [list $location $name $text]
    } elseif {$name ni $::sdc_commands} {
      fail "$location: unparsable SDC line '[lindex [split $text \n] 0]'"
    } elseif {[regexp $::exception_word $text word]} {
      fail "$location: $word inside $name, which cannot be listed without running it"
    } elseif {$name eq "source"} {
      if {![regexp {^source\s+([^\s$\[\];]+)$} $text -> included]} {
        fail "$location: source of a computed path '$text'"
      }
      lappend found {*}[sdc_exceptions $included]
    }
  }
  if {$command ne ""} {
    fail "[relative $path]:$start: command left open at the end of the file"
  }
  return $found
}
set sdc_files {}
set listed [sdc_exceptions $sdc]

# expected registers, from the RTL
set file [open [readable $root/rtl/mxu_tile.v]]
set found [regexp {parameter\s+LANES\s*=\s*(\d+)} [read $file] -> lanes]
close $file
if {!$found} {
  fail "rtl/mxu_tile.v sets no LANES"
}
set file [open [readable $root/rtl/mxu_tile_lane.v]]
set found [regexp {reg\s+\[(\d+):0\]\s+accumulator;} [read $file] -> msb]
close $file
if {!$found} {
  fail "rtl/mxu_tile_lane.v declares no accumulator"
}
set width [expr {$msb + 1}]
set expected [expr {$lanes * $width}]

# Warning 1212 repeats for every timing group on an output pin in the SIMPLE
# libraries. OpenSTA skips those groups, so the warning is suppressed.
suppress_msg 1212

# Liberty of the slow corner. The ICG views are read unmended, unlike in flat
# timing, because with scan_en held low their falling clock arc follows the enable.
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
foreach vt {L R SL} {
  foreach {family version suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 ""} {
    read_liberty [readable $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_SS_nldm_$version.lib$suffix]
  }
}
read_liberty [readable [setting SRAM_LIB_WIDE $platform/lib/NLDM/fakeram_256x128.lib]]
read_liberty [readable [setting SRAM_LIB_NARROW $platform/lib/NLDM/fakeram_256x64.lib]]

# tile netlist
checked read_verilog [list read_verilog $netlist]
checked "link_design mxu_tile" {link_design mxu_tile}

# lane accumulators
set accumulators {}
set bits {}
foreach cell [all_registers -cells] {
  if {[regexp {^g_lane\[(\d+)\]\.u_lane\.accumulator\[(\d+)\]} [get_full_name $cell] -> lane bit]} {
    lappend accumulators $cell
    dict set bits $lane $bit 1
  }
}
if {![llength $accumulators]} {
  fail "no lane accumulator register in $netlist"
}
set complete [expr {[dict size $bits] == $lanes}]
dict for {lane found} $bits {
  if {$lane >= $lanes || [dict size $found] != $width} {
    set complete 0
  }
}
if {!$complete || [llength $accumulators] != $expected} {
  fail "[llength $accumulators] accumulator registers in [dict size $bits] lanes, where $lanes x $width are expected"
}
set data_pins [get_pins -of_objects $accumulators -filter "direction == input && name == D"]
set outputs [get_pins -of_objects $accumulators -filter "direction == output"]
if {[llength $data_pins] != $expected || [llength $outputs] != $expected} {
  fail "[llength $data_pins] D and [llength $outputs] output pins on $expected accumulator registers"
}

# the adder, as the cells both behind an accumulator output and ahead of a D pin
foreach cell [get_fanout -from $outputs -flat -only_cells] {
  set ahead([get_full_name $cell]) 1
}
foreach cell [all_registers -cells] {
  unset -nocomplain ahead([get_full_name $cell])
}
set loop_cells $accumulators
foreach cell [get_fanin -to $data_pins -flat -only_cells] {
  if {[info exists ahead([get_full_name $cell])]} {
    lappend loop_cells $cell
  }
}
set adder_count [expr {[llength $loop_cells] - $expected}]
if {!$adder_count} {
  fail "no cell between the accumulator outputs and D pins"
}
foreach cell $loop_cells {
  set loop_cell([get_full_name $cell]) 1
  set loop_lib_cell([get_property $cell ref_name]) 1
}
set loop_pins [get_pins -of_objects $loop_cells]
foreach pin $loop_pins {
  set name [get_full_name $pin]
  set loop_pin($name) 1
  set tied($name) [sta::pin_sim_logic_value $pin]
  if {[get_property $pin direction] eq "output"} {
    foreach net [get_nets -quiet -of_objects $pin] {
      set loop_net([get_full_name $net]) 1
    }
  }
}
puts "accumulate loop: $expected accumulator registers in $lanes lanes, $adder_count adder cells between them"

# Parasitics go first, so that at_mean_arrival in the SDC measures the routed tree.
checked read_spef [list read_spef $spef]

# constraints as sign-off reads them after the tree
set ::clock_tree_built 1
checked read_sdc [list read_sdc $sdc]
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated after $sdc"
  }
}

# loop paths, the worst to each register
set ends [find_timing_paths -from $accumulators -to $data_pins -path_delay max \
  -group_path_count $expected -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
  fail "no timed path from an accumulator register to an accumulator register"
}
set worst [lindex $ends 0]
set slack [get_property $worst slack]
set startpoint [get_full_name [get_property $worst startpoint]]
set endpoint [get_full_name [get_property $worst endpoint]]
set problems {}
set loop_clocks {}
set ended {}
set unusual {}
foreach end $ends {
  set pin [get_full_name [get_property $end endpoint]]
  if {![$end is_check] || [$end is_path_delay]} {
    lappend unusual $pin
  }
  dict set ended $pin 1
  foreach side {startpoint_clock endpoint_clock} {
    set name [get_name [get_property $end $side]]
    if {$name ni $loop_clocks} {
      lappend loop_clocks $name
    }
  }
}
if {[llength $unusual]} {
  lappend problems "[llength $unusual] loop paths are no plain setup check, the first to [lindex $unusual 0]"
}
if {[dict size $ended] != $expected} {
  lappend problems "[expr {$expected - [dict size $ended]}] of $expected accumulator registers have no timed loop path"
}

# A multicycle path leaves no mark in a report but its capture edge, so every
# report is held to a capture edge exactly one period after the launch edge.
proc edges_of {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set found {}
  foreach block [lrange [split [string map [list "Startpoint: " \x00] $text] \x00] 1 end] {
    set endpoint ""
    regexp -line {^Endpoint: (\S+)} $block -> endpoint
    set times [regexp -all -inline -line {^\s*\S+\s+(-?[0-9.]+)\s+clock (\S+) \((?:rise|fall) edge\)$} $block]
    set delay [regexp {\m(max|min)_delay\M} $block]
    lappend found [list $endpoint $times $delay]
  }
  return $found
}
proc check_edges {report} {
  set shifted {}
  set paths [edges_of $report]
  foreach path $paths {
    lassign $path endpoint times delay
    lassign $times -> launch clock -> capture
    if {[llength $times] != 6 || $delay ||
        abs($capture - $launch - [get_property [get_clocks $clock] period]) > 0.01} {
      lappend shifted $endpoint
    }
  }
  if {[llength $shifted]} {
    lappend ::problems "[llength $shifted] paths in [relative $report] have no capture edge one period after launch, the first to [lindex $shifted 0]"
  }
  return [llength $paths]
}
report_checks -from $accumulators -to $data_pins -path_delay max \
  -group_path_count $expected -endpoint_path_count 1 -format full > $reports/endpoints.rpt
set reported [check_edges $reports/endpoints.rpt]
if {$reported != [llength $ends]} {
  lappend problems "[relative $reports/endpoints.rpt] holds $reported paths, where [llength $ends] were found"
}

# worst loop path
set worst_report $reports/worst_path.rpt
report_checks -from $accumulators -to $data_pins -path_delay max -format full_clock_expanded > $worst_report
if {[check_edges $worst_report] != 1} {
  lappend problems "[relative $worst_report] holds no single path"
}
set file [open $worst_report]
set text [read $file]
close $file
set launch_cell [string range $startpoint 0 [string last / $startpoint]-1]
set capture_cell [string range $endpoint 0 [string last / $endpoint]-1]
if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> reported_slack] ||
    abs($reported_slack - $slack) > 0.01 ||
    [string first "Startpoint: $launch_cell\n" $text] < 0 || [string first "Endpoint: $capture_cell\n" $text] < 0} {
  lappend problems "[relative $worst_report] shows another path than the worst found"
}
set arrivals {}
foreach line [split $text \n] {
  if {([string first " $launch_cell/CLK (" $line] >= 0 || [string first " $capture_cell/CLK (" $line] >= 0) &&
      [regexp {^\s*\S+\s+(\S+)} $line -> time]} {
    lappend arrivals $time
  }
}
lassign [lindex [edges_of $worst_report] 0 1] -> launch_edge -> -> capture_edge
if {[llength $arrivals] != 2 || $capture_edge eq ""} {
  fail "no clock edge and arrival at both register clock pins in [relative $worst_report]"
}
lassign $arrivals launch_arrival capture_arrival
puts [format "accumulate loop: worst path %s -> %s, slack %.2f ps" $startpoint $endpoint $slack]
puts [format "accumulate loop: clock arrival %.2f ps at launch (edge %.2f), %.2f ps at capture (edge %.2f), report %s" \
  $launch_arrival $launch_edge $capture_arrival $capture_edge [relative $worst_report]]

# exceptions and constants as written
puts "accumulate loop: [llength $listed] exceptions and constants in [join $sdc_files {, }]"
foreach entry $listed {
  lassign $entry location name text
  set named [regexp -nocase {accumulator} $text]
  if {$named} {
    lappend problems "$location names a lane register"
  }
  puts [format "  %s %s%s" $location [join [split $text \n] " "] [expr {$named ? "  (names the loop)" : ""}]]
}

# constraints as the timer holds them
set written $reports/constraints.sdc
write_sdc $written
proc tag {kind args} {
  return [lmap name [lindex $args end] {string cat $kind : [string map {\\ ""} $name]}]
}
proc hold {args} {
  lappend ::held $args
}
set held {}
set reader [interp create -safe]
foreach {command kind} {get_cells cell get_pins pin get_nets net get_ports port get_clocks clock get_lib_cells lib_cell get_lib_pins lib_pin} {
  $reader alias $command tag $kind
}
$reader alias unknown hold
set file [open $written]
set status [catch {$reader eval [read $file]} message]
close $file
interp delete $reader
if {$status} {
  fail "[relative $written]: $message"
}

# exceptions as the timer holds them
proc objects {words} {
  set found {}
  foreach word $words {
    if {[regexp {^(cell|pin|net|port|clock|lib_cell|lib_pin):} $word]} {
      lappend found $word
    } elseif {[llength $word] > 1 || [lindex $word 0] ne $word} {
      lappend found {*}[objects $word]
    }
  }
  return $found
}
proc on_loop {objects} {
  foreach object $objects {
    regexp {^([a-z_]+):(.*)$} $object -> kind name
    switch $kind {
      clock { set hit [expr {$name in $::loop_clocks}] }
      cell { set hit [info exists ::loop_cell($name)] }
      pin { set hit [info exists ::loop_pin($name)] }
      net { set hit [info exists ::loop_net($name)] }
      lib_cell { set hit [info exists ::loop_lib_cell([lindex [split $name /] end])] }
      lib_pin { set hit [info exists ::loop_lib_cell([lindex [split $name /] end-1])] }
      default { set hit 0 }
    }
    if {$hit} {
      return $object
    }
  }
  return ""
}
set counts {}
set srams {}
foreach entry $held {
  set words [lassign $entry command]
  if {$command eq "set_timing_derate" && [lsearch $words -cell_delay] >= 0} {
    foreach object [objects $words] {
      if {[regexp {^lib_cell:.*/(fakeram_\w+)$} $object -> sram]} {
        dict lappend srams $sram [format %.2f [lsearch -inline -regexp $words {^[0-9.]+$}]]
      }
    }
  }
  if {$command ni $exception_commands} {
    continue
  }
  dict incr counts $command
  set matched {}
  if {$command in {set_false_path set_multicycle_path set_max_delay set_min_delay}} {
    set touches 1
    for {set i 0} {$i < [llength $words]} {incr i} {
      set option [lindex $words $i]
      if {[regexp {^-(rise_|fall_)?(from|to|through)$} $option]} {
        incr i
        set hit [on_loop [objects [list [lindex $words $i]]]]
        lappend matched $option $hit
        set touches [expr {$touches && $hit ne ""}]
      }
    }
  } else {
    set hit [on_loop [objects $words]]
    set matched [list on $hit]
    set touches [expr {$hit ne ""}]
  }
  if {$touches} {
    lappend problems "the timer holds a $command that matches the loop ([expr {[llength $matched] ? [join $matched] : "with no -from, -to or -through"}])"
  }
}
dict for {command count} $counts {
  if {![llength [lsearch -all -index 1 $listed $command]]} {
    lappend problems "the timer holds $count $command that the SDC text does not show"
  }
}
set summary [lmap {command count} $counts {string cat $command " x" $count}]
puts "accumulate loop: the timer holds [expr {[llength $summary] ? [join $summary ", "] : "no exception"}], in [relative $written]"

# the SRAM views are typical only and carry a 10% derate
foreach sram {fakeram_256x128 fakeram_256x64} {
  if {![dict exists $srams $sram] || [lsort [dict get $srams $sram]] ne {0.90 1.10}} {
    fail "no 0.90 and 1.10 cell derate on $sram after $sdc"
  }
}

# Case analysis may hold the accumulators' SE pins, because scan_en low
# selects D, the loop's own input. Any other constant on the loop fails.
set held_low 0
set held_other {}
foreach pin $loop_pins {
  set name [get_full_name $pin]
  set value [sta::pin_sim_logic_value $pin]
  if {$value eq $tied($name) || $value ni {0 1}} {
    continue
  }
  if {$value eq "0" && [regexp {\.accumulator\[\d+\][^/]*/SE$} $name]} {
    incr held_low
  } else {
    lappend held_other "$name at $value"
  }
}
puts "accumulate loop: case analysis holds $held_low accumulator SE pins at 0 and [llength $held_other] other loop pins"
if {[llength $held_other]} {
  lappend problems "case analysis holds [llength $held_other] loop pins, the first [lindex $held_other 0]"
}

# verdict
foreach problem $problems {
  puts "  $problem"
}
set verdict [expr {$slack >= 0 && ![llength $problems] ? "PASS" : "FAIL"}]
set exceptions [expr {[llength $problems] ? "[llength $problems] problems" : "no exception on the loop"}]
puts [format "accumulate loop: slack %.2f ps at SS, %d loop paths in %d lanes, %s, %s" \
  $slack [llength $ends] $lanes $exceptions $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
