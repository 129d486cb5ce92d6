source $::env(FRS_FLOW)/lib/db.tcl

# Each SRAM clock pin joins the tree one buffer above the leaf of the nearest register of its own
# unit whose clock is not gated. The SRAM then takes its clock a little ahead of the registers
# that launch into it, which its 50 ps input hold time needs, and its read data leaves earlier.
proc ungated_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf $net
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return $leaf
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc parent_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return $net
  }
  return [[[$driver getInst] findITerm A] getNet]
}

set block [ord::get_db_block]
dict for {name clock} $::sram_clock_nets {
  set macro [$block findInst $name]
  set unit [lindex [split $name .] 0]
  lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach inst [instances_of SDFH*] {
    if {[string first "$unit." [$inst getName]] != 0} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$distance < $best_distance && [ungated_leaf $inst] ne ""} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 952 "no ungated register of $unit to clock $name"
  }
  set net [parent_net [ungated_leaf $best]]
  [$macro findITerm clk] connect $net
  utl::info FLW 953 [format "%s on %s, above the leaf of %s %.1f um away" $name [$net getName] [$best getName] [microns $best_distance]]
}

# port budgets follow the tree from here on
set ::clock_tree_built 1
source $::env(FRS_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
