# setup repair on the placed netlist; hold waits for the clock tree
repair_timing_helper -setup
