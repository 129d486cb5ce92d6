# Times one database's worst functional setup path at SS in either of the ECO's two timing sessions,
# to compare them path by path. It is a diagnostic, run outside the flow's stages:
#   VARS_TCL=build/frs/orfs/objects/asap7/frs/base/vars.tcl STAGE_DIR=<folder with frs.odb and,
#   for TIMER=written, the stage's written frs.sdc> SPEF=<extracted parasitics> TIMER=written|committed
#   FRS_SDC=constraints/func.sdc FLOW_HOME=/opt/orfs/flow [ENDPOINT=<pin>] openroad -no_init -exit flow/frs/eco_timer.tcl
# TIMER=written reads the stage's written SDC, as the ECO did before 63d6d8f; TIMER=committed reads the
# committed SDC on the extracted layout, as the ECO does now and as signoff does. route-9 records a run.
source $::env(VARS_TCL)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
set ::env(RESULTS_DIR) $::env(STAGE_DIR)
if {$::env(TIMER) eq "written"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design frs.odb frs.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  source $::env(SCRIPTS_DIR)/util.tcl
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(STAGE_DIR)/frs.odb
  source $::env(LAYER_PARASITICS_FILE)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  source $::env(FRS_SDC)
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}
set_case_analysis 0 [get_ports scan_en]
puts [format "TIMER %s worst functional setup %.2f ps" $::env(TIMER) [sta::worst_slack -max]]
if {[info exists ::env(ENDPOINT)] && $::env(ENDPOINT) ne ""} {
  report_checks -to [get_pins $::env(ENDPOINT)] -path_delay max -corner slow -format full_clock_expanded \
    -fields {slew cap input_pin} -digits 2
} else {
  report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap input_pin} -digits 2
}
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 2
