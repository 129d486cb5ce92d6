source $::env(FRS_FLOW)/lib/db.tcl

# Each SRAM clock pin joins the clock net that feeds the nearest clock gate of its own unit. The
# registers that launch into the SRAM sit behind such gates, so the SRAM takes its clock ahead of
# them by the gate and its branch, which its 50 ps input hold time needs, and its read data
# leaves earlier. A unit without clock gates (the merge) lends the leaf net of its nearest
# register instead.
proc nearest_in_unit {pattern unit x y} {
  set best ""
  set best_distance 1e12
  foreach inst [instances_of $pattern] {
    if {[string first "$unit." [$inst getName]] != 0} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set block [ord::get_db_block]
dict for {name clock} $::sram_clock_nets {
  set macro [$block findInst $name]
  set unit [lindex [split $name .] 0]
  lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y
  set source [nearest_in_unit ICG* $unit $pin_x $pin_y]
  if {$source eq ""} {
    set source [nearest_in_unit SDFH* $unit $pin_x $pin_y]
  }
  if {$source eq ""} {
    utl::error FLW 952 "no register or clock gate in $unit to take the clock of $name from"
  }
  set net [[$source findITerm CLK] getNet]
  [$macro findITerm clk] connect $net
  utl::info FLW 953 "$name on [$net getName], the clock of [$source getName]"
}

# port budgets follow the tree from here on
set ::clock_tree_built 1
source $::env(FRS_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement

# clock and repair buffers join the grid's supply nets
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
