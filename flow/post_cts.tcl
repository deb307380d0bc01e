# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)

repair_timing_helper
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement
