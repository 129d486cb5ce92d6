# Timing of a saved stage: the flow's own settings from vars.tcl, then the stage's database and SDC
# with placement or global-route parasitics.
source $::env(VARS_TCL)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
set ::env(RESULTS_DIR) $::env(STAGE_DIR)
source $::env(SCRIPTS_DIR)/load.tcl
load_design frs.odb frs.sdc

if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pin} -digits 1 > $::env(STAGE_DIR)/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $::env(STAGE_DIR)/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
puts "paths in $::env(STAGE_DIR)/setup_paths.rpt and hold_paths.rpt"
