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
foreach name $::sram_clocks {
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

# Registers on port paths must see the clock within 30 ps of the registers' mean arrival. The
# pass-through registers sit behind two clock gates whose branches are shallower than the rest of
# the tree, so each gate drives its branch through delay cells until its registers arrive within
# 15 ps of the mean; the SDC is then read again, since its port delays count from that mean.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# register clock pins below a clock gate, through the tree's buffers
proc branch_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "CLK"} {
          lappend found [get_pins "[$inst getName]/CLK"]
        } elseif {([string match BUF* $master] || [string match HB* $master]) && $pin eq "A"} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set mean [mean_arrival [all_registers -clock clk -edge_triggered -clock_pins]]
foreach gate [instances_of ICG*] {
  if {[string first "u_passthrough." [$gate getName]] != 0} {
    continue
  }
  set branch [branch_registers $gate]
  for {set step 0} {$step < 3 && $mean - [mean_arrival $branch] > 15.0} {incr step} {
    insert_buffer -net [[[$gate findITerm GCLK] getNet] getName] -buffer_cell HB4xp67_ASAP7_75t_L \
      -buffer_name "[$gate getName]_delay$step" -net_name "[$gate getName]_delayed$step"
    estimate_parasitics -placement
  }
  utl::info FLW 954 [format "%s: registers at %.1f ps against a mean of %.1f ps after %d delay cells" \
    [$gate getName] [mean_arrival $branch] $mean $step]
}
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
