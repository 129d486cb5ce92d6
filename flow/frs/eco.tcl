source $::env(VARS_TCL)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
set ::env(RESULTS_DIR) $::env(STAGE_DIR)
source $::env(SCRIPTS_DIR)/load.tcl
load_design frs.odb frs.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

# slack on the extracted layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
utl::info FLW 961 [format "before: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

set block [ord::get_db_block]
if {$setup_before >= 0 && $hold_before >= 0} {
  utl::info FLW 962 "no setup or hold miss, database unchanged"
  write_db $::env(OUTPUT_DB)
  exit
}

# cells before the repair
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 4
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0

# Only new and resized cells may move: the rest are locked while the placer legalizes.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# The router keeps existing wires, so every net on a new, resized or moved cell loses its wires.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 963 "[dict size $touched] nets rerouted"

global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# slack after the repair
extract_parasitics -ext_model_file $::env(RCX_RULES)
utl::info FLW 964 [format "after: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
write_db $::env(OUTPUT_DB)
