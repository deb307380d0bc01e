# the routed level's own extraction, for flow/eco_setup.tcl, in a session of
# its own that writes no database: a database written in the session that
# had extracted it (run cluster-eco-5) failed sign-off's routing check with
# some 28,000 markers (23,769 of minimum area, 4,208 of corner spacing, on M2
# to M6), and its GDS missed 8 of its shapes, where the same level before
# that session had passed the routing check
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
if {![env_var_exists_and_non_empty RCX_RULES]} {
  error "eco_extract: no RCX_RULES to extract the routed level with"
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_setup.spef
puts "eco_extract: $::env(RESULTS_DIR)/eco_setup.spef written"
