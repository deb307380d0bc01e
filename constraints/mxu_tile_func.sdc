# core clock
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# spine side of every port, 60% of the period
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]
set_input_delay {*}$spine -max 533 [all_inputs -no_clocks]
set_input_delay {*}$spine -min 0 [all_inputs -no_clocks]
set_output_delay {*}$spine -max 533 [all_outputs]
set_output_delay {*}$spine -min 0 [all_outputs]
