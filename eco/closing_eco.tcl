# Release 1.3's metal-only change on release 1.2's final database: the plan from
# eco/closing_map.py reconnects spare cells' pins and names nets for their outputs, and every net
# whose pins changed is routed again on the signal layers (M2 to M7, reaching the cells' M1 pins).
# No cell is added, moved, resized or removed; fill, taps, the grid, the clock tree and the pins
# stay as they are.
#
# Variables: VARS_TCL (the flow's variables), INPUT_DB, PLAN, OUTPUT_DB, NETS (the list of
# rerouted nets, written), REPORTS (a folder), NUM_CORES.
source $::env(VARS_TCL)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(INPUT_DB)
source $::env(LAYER_PARASITICS_FILE)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# the router's layers and the flow's global-route settings
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)

set cells_before [llength [$block getInsts]]
source [file join [file dirname [info script]] plan.tcl]

spare_dont_touch 0
global_route -start_incremental
source $::env(PLAN)
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 995 "[llength $::used] spare cells used, [dict size $::touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_eco1.rpt

spare_dont_touch 1

detailed_route -output_drc $::env(REPORTS)/eco1_drc.rpt -output_maze $::env(REPORTS)/eco1_maze.log \
  {*}$::env(DETAILED_ROUTE_ARGS)

# the router's last report holds one entry per fault left; it is written empty when none is
set faults 0
if {![file exists $::env(REPORTS)/eco1_drc.rpt]} {
  utl::error FLW 999 "the router wrote no fault report"
}
set handle [open $::env(REPORTS)/eco1_drc.rpt]
foreach line [split [read $handle] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr faults
  }
}
close $handle
set unrouted {}
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  utl::error FLW 984 "[llength $unrouted] changed nets have no route: [lrange $unrouted 0 4]"
}
if {$faults > 0} {
  utl::error FLW 996 "$faults routing faults left after the change (see $::env(REPORTS)/eco1_drc.rpt)"
}
if {[llength [$block getInsts]] != $cells_before} {
  utl::error FLW 997 "the change added or removed cells: [llength [$block getInsts]] against $cells_before"
}

set handle [open $::env(NETS) w]
foreach name [lsort [dict keys $::touched]] {
  puts $handle $name
}
close $handle
utl::info FLW 998 "metal-only change routed: [llength $::used] spare cells, [dict size $::touched] nets, 0 faults"
write_db $::env(OUTPUT_DB)
