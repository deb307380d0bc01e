# legalization can move the repeaters of the long NoC wires away from their pins;
# repair the setup paths it broke and legalize the few cells that repair touched
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
optimize_mirroring
check_placement
estimate_parasitics -placement
