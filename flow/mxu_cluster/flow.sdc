source $::env(PROJECT_DIR)/constraints/mxu_cluster_func.sdc

# scan enable is left free in the flow so that hold on the shift paths is
# repaired with the functional paths; its setup belongs to the 10 ns shift clock
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
