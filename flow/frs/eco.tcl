source $::env(VARS_TCL)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
set ::env(RESULTS_DIR) $::env(STAGE_DIR)
source $::env(SCRIPTS_DIR)/load.tcl
load_design frs.odb frs.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# slack on the extracted layout
read_spef $::env(STAGE_DIR)/frs.spef
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
utl::info FLW 961 [format "before: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

if {$setup_before >= 0 && $hold_before >= 0} {
  utl::info FLW 962 "no setup or hold miss, database unchanged"
  write_db $::env(OUTPUT_DB)
  exit
}

# The resizer needs global routes to estimate the nets that it changes, and the guides that the
# routed database keeps miss pins of some nets, so the routes are built again. The router then
# needs the old guides back on every net that keeps its wires, which are saved here.
set saved_guides {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set saved_guides [$net getName] $guides
}
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30
estimate_parasitics -global_routing
read_spef $::env(STAGE_DIR)/frs.spef

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# cells and connections before the repair
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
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

# The router keeps existing wires, so every net on a new, resized or moved cell, and every net
# whose pins changed (pin swaps, split loads), loses its wires.
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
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

set restored 0
dict for {name guides} $saved_guides {
  set net [$block findNet $name]
  if {[dict exists $touched $name] || $net eq "NULL"} {
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach saved $guides {
    lassign $saved layer via_layer box congested jumper connected
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
  incr restored
}
utl::info FLW 965 "guides of $restored untouched nets restored"
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(OUTPUT_DB)

# slack after the repair, once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
utl::info FLW 964 [format "after: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
