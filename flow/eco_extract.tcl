# parasitics of the routed level for the ECO, in a session of its own, because
# extraction drops the router's patches from the database that it reads
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(THP_ECO_INPUT).odb $::env(THP_ECO_INPUT).sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(THP_ECO_SPEF)
