source $::env(VARS_TCL)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
set ::env(RESULTS_DIR) $::env(STAGE_DIR)
source $::env(SCRIPTS_DIR)/load.tcl
load_design frs.odb frs.sdc

# Extraction drops the router's patches from the wires, so it runs in a session of its own that
# writes nothing back to the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT_SPEF)
