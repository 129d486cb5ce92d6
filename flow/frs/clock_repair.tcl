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
  # The SRAM clock pin loads 25 fF and sits at the macro's edge, often tens of microns from the
  # leaf that feeds it; on that leaf it slowed the clock pins beside it to 130 ps (route-1). Its
  # own buffer at the pin leaves the leaf one small input and gives the pin a short, strong drive.
  lassign [instance_box $macro] mx0 my0 mx1 my1
  set bx [expr {abs([microns $pin_x] - $mx0) < abs([microns $pin_x] - $mx1) ? $mx0 - 3.0 : $mx1 + 3.0}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "${name}_clkbuf"]
  set own [odb::dbNet_create $block "${name}_clk"]
  $own setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $own
  [$macro findITerm clk] connect $own
  $buffer setLocation [dbu $bx] $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 953 "$name on [$net getName], the clock of [$source getName], through its own buffer"
}

# Leaf drivers to their sinks. For a gated clock of fewer than about 200 registers the tree
# builder makes no sink clusters, and the last buffer of its H-tree can stand 50 to 80 um from
# the registers it drives, whose clock pins then saw up to 92 ps of slew at the typical corner
# (route-1). A buffer that drives only sinks moves to their centre; the longer wire then lies
# ahead of it, on a net that drives a few buffer inputs only.
proc is_clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match clkbuf_* [$inst getName]] && [string match BUF* $master]}
}
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_clock_buffer $inst]} {
    continue
  }
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set leaf 1
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match BUF* [[$load getMaster] getName]] || [string match HB* [[$load getMaster] getName]]} {
      if {![string match clkload* [$load getName]]} {
        set leaf 0
        break
      }
    }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$leaf || $count == 0} {
    continue
  }
  set cx [expr {$sum_x / $count}]
  set cy [expr {$sum_y / $count}]
  set box [$inst getBBox]
  set dx [expr {$cx - ([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {$cy - ([$box yMin] + [$box yMax]) / 2.0}]
  if {[microns [expr {abs($dx) + abs($dy)}]] > 15.0} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {round($x + $dx)}] [expr {round($y + $dy)}]
    incr moved
  }
}
utl::info FLW 955 "$moved leaf clock buffers moved to the centre of their sinks"
detailed_placement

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
