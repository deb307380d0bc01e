# core and register-port clocks, asynchronous to each other
create_clock -name clk -period 888 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan enable is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM views are typical only, so their delays carry 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# NoC ingress and result egress
set core [at_mean_arrival clk]
set noc_inputs [get_ports {noc_in_valid noc_in_head noc_in_data[*] res_out_ready}]
set noc_outputs [get_ports {noc_in_ready res_out_valid res_out_head res_out_data[*]}]
set_input_delay {*}$core -max 400 $noc_inputs
set_input_delay {*}$core -min 0 $noc_inputs
set_output_delay {*}$core -max 400 $noc_outputs
set_output_delay {*}$core -min 0 $noc_outputs

# register port
set register [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 2500 $reg_inputs
set_input_delay {*}$register -min 0 $reg_inputs
set_output_delay {*}$register -max 2500 $reg_outputs
set_output_delay {*}$register -min 0 $reg_outputs

# scan ports carry no data in functional mode, and the tester samples them only while
# shifting, where the shift constraints hold them to 4 ns; here they keep a nominal 100 ps
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]
  scan_in[17] scan_in[18] scan_in[19] scan_in[20]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
  scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20]}]
set_input_delay {*}$core -max 100 $core_chains
set_input_delay {*}$core -min 0 $core_chains
set_output_delay {*}$core -max 100 $core_chain_outputs
set_output_delay {*}$core -min 0 $core_chain_outputs
set_input_delay {*}$register -max 100 [get_ports {scan_in[4]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$register -max 100 [get_ports {scan_out[4]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[4]}]

# the request and its held address and data reach the core only through the
# request synchronizer, so they are bounded to the port budget and one core
# period instead of being timed against the register clock's phases
set_max_delay [expr {2500 + 888}] -ignore_clock_latency -from $reg_inputs -to [get_clocks clk]
set_false_path -hold -from $reg_inputs -to [get_clocks clk]

# the acknowledge enters reg_clk through its synchronizer, and the read data
# it qualifies is stable long before; both are bounded to one core period
set reg_crossing [get_pins {u_regport.u_ack_sync.first_stage*/D u_regport.rdata*/D}]
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to $reg_crossing
set_false_path -hold -from [get_clocks clk] -to $reg_crossing

# both resets are asynchronous and reach each domain through a reset synchronizer
set reset_synchronizers [get_pins {u_core_reset.u_sync.first_stage*/D u_core_reg_reset.u_sync.first_stage*/D
  u_reg_core_reset.u_sync.first_stage*/D u_reg_reg_reset.u_sync.first_stage*/D}]
set_max_delay 888 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] -to $reset_synchronizers
set_false_path -hold -from [get_ports {rst_n reg_rst_n}] -to $reset_synchronizers
