# Test of flow/view_checks.tcl on a small block at SS, in sta.
#   VIEW_TEST_STEP=view  VIEW_TEST_OUT=DIR: write the block's view as the flow
#     does, with the derate (DIR/view.lib) and as the model writer leaves it
#     (DIR/plain.lib); with VIEW_TEST_FAULT=1 one arc of the written model is
#     changed first, and the script must refuse it
#   VIEW_TEST_STEP=top   VIEW_TEST_VIEW=flat|FILE: the launch register's worst
#     setup and hold slack into the block at the level above, flat or on a view,
#     with VIEW_TEST_LOAD fF on the net into the block's inputs and
#     VIEW_TEST_CLOCK_LOAD fF on its clock net for slow edges; also the slack
#     from the block's clocked output into the capture register
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set cases [file normalize [file join [file dirname [info script]] cases]]
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

proc derate {} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

switch $::env(VIEW_TEST_STEP) {
  view {
    read_verilog $cases/view_checks_block.v
    link_design view_block
    create_clock -name clk -period 888 [get_ports clk]
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    derate
    set_input_delay 100 -clock clk [all_inputs -no_clocks]
    set_output_delay 100 -clock clk [all_outputs]
    set view $::env(VIEW_TEST_OUT)/view.lib
    write_timing_model -library_name view_block $view
    file copy -force $view $::env(VIEW_TEST_OUT)/plain.lib
    if {[info exists ::env(VIEW_TEST_FAULT)] && $::env(VIEW_TEST_FAULT)} {
      set file [open $view]
      set text [read $file]
      close $file
      if {![regsub {(rise_constraint\(scalar\) \{\s*values\(")[^"]+} $text {\11.00000} text]} {
        error "view test: no arc to change"
      }
      set file [open $view w]
      puts -nonewline $file $text
      close $file
    }
    source [file join [file dirname [info script]] .. flow view_checks.tcl]
    view_checks_write $view
  }
  top {
    if {$::env(VIEW_TEST_VIEW) eq "flat"} {
      read_verilog $cases/view_checks_block.v
    } else {
      read_liberty $::env(VIEW_TEST_VIEW)
    }
    read_verilog $cases/view_checks_top.v
    link_design view_top
    create_clock -name clk -period 888 [get_ports clk]
    set_propagated_clock [all_clocks]
    derate
    set_load $::env(VIEW_TEST_LOAD) [get_nets b1]
    set_load $::env(VIEW_TEST_CLOCK_LOAD) [get_nets c1]
    foreach side {max min} {
      set end [lindex [find_timing_paths -from [get_pins lr/CLK] -path_delay $side] 0]
      puts [format "view test: %s slack %.2f ps" $side [get_property $end slack]]
      set end [lindex [find_timing_paths -to [get_pins cr/D] -path_delay $side] 0]
      puts [format "view test: output %s slack %.2f ps" $side [get_property $end slack]]
    }
  }
  default {
    error "view test: VIEW_TEST_STEP must be view or top"
  }
}
