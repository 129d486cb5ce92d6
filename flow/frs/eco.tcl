source $::env(VARS_TCL)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
set ::env(RESULTS_DIR) $::env(STAGE_DIR)
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_DIR)/frs.odb
source $::env(LAYER_PARASITICS_FILE)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# The layout is timed as signoff times it. The committed SDC is read on the extracted layout, so
# that the port budgets count from this layout's mean clock arrival and not from the register
# that the clock stage found nearest its mean, and the parasitics are read again after it.
read_spef $::env(STAGE_DIR)/frs.spef
set ::clock_tree_built 1
source $::env(FRS_SDC)
read_spef $::env(STAGE_DIR)/frs.spef
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# slack on the extracted layout
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
utl::info FLW 961 [format "before: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Setup is repaired in the functional mode as signoff times it, with scan_en held at 0. Left free,
# scan_en's own paths fill the worst paths (route-3: ring node and clock-gate SE pins, whose
# buffers are SLVT already) and the functional ones behind them are never reached. signoff holds
# scan_en at 0 in the functional mode and times it in the shift mode, at 10 ns.
set_case_analysis 0 [get_ports scan_en]
utl::info FLW 966 [format "functional setup %.1f ps" [sta::worst_slack -max]]

# Setup is repaired by moving the cells of failing paths to SLVT, which keeps every cell's layout
# and so every wire. Cells added into the routed database (hold buffers) made the router stop
# twice on a scan flop's SE pin left without an access point (DRT-1231), and repair_timing's own
# threshold-voltage move crashed on the extracted parasitics, so the swaps are made here.
# The layout is timed here as signoff times it, so the 18 ps that the swaps go on to is margin.
set setup_target 18.0
for {set pass 0} {$pass < 5 && [sta::worst_slack -max] < $setup_target} {incr pass} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base]} {
        dict set cells [get_full_name $cell] ${base}SL
      }
    }
  }
  dict for {name master} $cells {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  }
  utl::info FLW 963 [format "pass %d: %d cells to SLVT, setup %.1f ps" $pass [dict size $cells] [sta::worst_slack -max]]
}

# hold is judged with scan_en free again, so that the shift paths into SI pins are seen too
unset_case_analysis [get_ports scan_en]

# Hold is repaired the same way, the other way round: a cell of a failing hold path moves one
# threshold voltage up (SLVT to LVT, LVT to RVT), which slows it and keeps its layout. A cell is
# moved only while every path through its output keeps 50 ps of setup slack, more than one step
# adds to a path at the slow corner. In route-1 both misses were scan shift paths (a flop's QN
# straight into the next SI) between clock branches 65 to 85 ps apart.
proc slower_master {master} {
  if {[regexp {^(.*_ASAP7_75t_)SL$} $master -> base]} {
    return ${base}L
  }
  if {[regexp {^(.*_ASAP7_75t_)L$} $master -> base]} {
    return ${base}R
  }
  return ""
}
proc setup_slack_after {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
# hold is repaired to a margin of 5 ps
set hold_target 5.0
set hold_swaps 0
for {set pass 0} {$pass < 5 && [sta::worst_slack -min] < $hold_target} {incr pass} {
  # the paths are read in full first: a slack query updates timing and frees them
  set names {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        lappend names [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  set cells {}
  foreach name [lsort -unique $names] {
    set cell [get_cells $name]
    set slower [slower_master [get_property $cell ref_name]]
    if {$slower ne "" && [setup_slack_after $cell] > 50.0} {
      dict set cells $name $slower
    }
  }
  if {[dict size $cells] == 0} {
    break
  }
  dict for {name master} $cells {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  }
  incr hold_swaps [dict size $cells]
  utl::info FLW 965 [format "hold pass %d: %d cells one threshold up, hold %.1f ps, setup %.1f ps" \
    $pass [dict size $cells] [sta::worst_slack -min] [sta::worst_slack -max]]
}

set swapped 0
foreach inst [$block getInsts] {
  if {[string match "*_ASAP7_75t_SL" [[$inst getMaster] getName]]} {
    incr swapped
  }
}
utl::info FLW 962 "$swapped SLVT cells after the repair"
set setup_free [sta::worst_slack -max]
set_case_analysis 0 [get_ports scan_en]
utl::info FLW 964 [format "after: functional setup %.1f ps, setup with scan_en free %.1f ps, hold %.1f ps" \
  [sta::worst_slack -max] $setup_free [sta::worst_slack -min]]
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -group_path_count 5 -digits 1
write_db $::env(OUTPUT_DB)
