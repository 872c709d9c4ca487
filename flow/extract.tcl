# Parasitics of a routed database, in a session of their own

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_DB) 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_SPEF)
