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

# Registers off branch nets. A register on a net that also drives tree buffers sees the branch's
# whole wire, up to 120 um in the hash stages, and its clock pin saw 144.59 ps of slew at the
# typical corner (route-2). Such registers get a leaf buffer of their own, placed at their centre.
proc is_clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match clkbuf_* [$inst getName]] && [string match BUF* $master]}
}

set block [ord::get_db_block]
set split 0
foreach inst [$block getInsts] {
  if {[is_clock_buffer $inst]} {
    set out [[$inst findITerm Y] getNet]
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    set out [[$inst findITerm GCLK] getNet]
  } else {
    continue
  }
  if {$out eq "NULL"} {
    continue
  }
  set registers {}
  set buffers 0
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend registers $iterm
    } elseif {[string match BUF* $master] || [string match HB* $master] || [string match ICG* $master]} {
      set load [[$iterm getInst] getName]
      if {![string match *_clkbuf $load] && ![string match clkload* $load]} {
        incr buffers
      }
    }
  }
  if {$buffers == 0 || [llength $registers] == 0} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set name "[$out getName]_registers"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] "clkbuf_$name"]
  set leaf [odb::dbNet_create $block $name]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $out
  [$buffer findITerm Y] connect $leaf
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $leaf
  }
  $buffer setLocation [expr {round($sum_x / [llength $registers])}] [expr {round($sum_y / [llength $registers])}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 956 "[llength $registers] registers of [$out getName] behind their own buffer"
  incr split
}
utl::info FLW 957 "$split branch nets with registers split"

# Leaf drivers to their sinks. For a gated clock of fewer than about 200 registers the tree
# builder makes no sink clusters, and the last buffer of its H-tree can stand 50 to 80 um from
# the registers it drives, whose clock pins then saw up to 92 ps of slew at the typical corner
# (route-1). A buffer that drives only sinks moves to their centre; the longer wire then lies
# ahead of it, on a net that drives a few buffer inputs only.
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

# Branch balance. The tree builder balances gated branches coarsely against the rest of the tree
# (123 ps of spread at SS after the tree in route-2, against 80). Each clock gate, and then each
# leaf buffer, is compared with the registers' mean arrival, and where its registers arrive more
# than 15 ps early it drives them through a BUFx4 delay step (HB4xp67 steps overshot by up to
# 51 ps). Nothing is moved nearer the root: a gate taken one level up came out later on a trial,
# and hundreds of leaves moved up loaded the upper nets and raised the mean by 20 ps a round. The
# SDC is then read again, since port delays count from that mean.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# register clock pins below a net, through the tree's buffers
proc registers_below {net} {
  set found {}
  set nets [list $net]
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

# spare flops have their clock tied off and no arrival
proc register_clock_pins {} {
  set pins {}
  foreach inst [instances_of SDFH*] {
    if {![string match spare_* [$inst getName]]} {
      lappend pins [get_pins "[$inst getName]/CLK"]
    }
  }
  return $pins
}

# Each branch is {instance output}: the gate or buffer and the pin that drives its registers.
# Returns the number of branches delayed.
proc balance {branches step mean} {
  set offsets {}
  foreach branch $branches {
    lassign $branch inst output
    set registers [registers_below [[$inst findITerm $output] getNet]]
    if {[llength $registers] > 0} {
      lappend offsets [list $branch [expr {[mean_arrival $registers] - $mean}]]
    }
  }

  # every branch is timed before any is changed, so that timing is updated once a round
  set changed 0
  foreach pair $offsets {
    lassign $pair branch offset
    lassign $branch inst output
    if {$offset < -15.0} {
      set block [ord::get_db_block]
      set net [[$inst findITerm $output] getNet]
      set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm $output]]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "[$inst getName]_delay$step"]
      set delayed [odb::dbNet_create $block "[$inst getName]_delayed$step"]
      $delayed setSigType CLOCK
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $delayed
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      incr changed
    }
  }
  utl::info FLW 958 [format "round %d: %d of %d branches changed against a mean of %.1f ps" \
    $step $changed [llength $offsets] $mean]
  return $changed
}

# Late branches. The tree builder's latency balancing (CTS-0033) puts BUFx8 delay buffers ahead of
# branches that its own estimate calls early, and in route-4 six gate branches behind them came
# out 45 to 60 ps late, which delay steps cannot undo. A late branch's pin is moved above its
# nearest delay buffer, unless a register under that pin would then arrive over 20 ps early.
# Taking the buffers out instead lowered the mean and left the undelayed branches late (cts-4).
proc registers_under {net} {
  set found {}
  set nets [list $net]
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
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
          lappend next [[$inst findITerm GCLK] getNet]
        }
      }
    }
    set nets [lsearch -all -inline -not -exact $next NULL]
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the pin just below the nearest delay buffer above a branch's input, as {pin buffer}
proc below_delay_buffer {inst input} {
  set pin [$inst findITerm $input]
  while {[set net [$pin getNet]] ne "NULL" && [set driver [driver_of $net]] ne ""} {
    if {[string match delaybuf_* [$driver getName]]} {
      return [list $pin $driver]
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      break
    }
    set pin [$driver findITerm A]
  }
  return ""
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

proc pull_in_late {branches round mean} {
  set moves {}
  foreach branch $branches {
    lassign $branch inst output input
    set registers [registers_below [[$inst findITerm $output] getNet]]
    if {[llength $registers] == 0 || [mean_arrival $registers] - $mean <= 15.0} {
      continue
    }
    set found [below_delay_buffer $inst $input]
    if {$found eq ""} {
      continue
    }
    lassign $found pin buffer
    set key "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    if {[dict exists $moves $key]} {
      continue
    }
    set gain [expr {[pin_arrival $buffer Y] - [pin_arrival $buffer A]}]
    set under [registers_under [$pin getNet]]
    set earliest 1e9
    foreach register $under {
      set earliest [expr {min($earliest, [get_property $register arrival_max_rise])}]
    }
    if {$earliest - $gain - $mean >= -20.0} {
      dict set moves $key [list $pin $buffer]
    }
  }
  dict for {key move} $moves {
    lassign $move pin buffer
    set above [[$buffer findITerm A] getNet]
    $pin disconnect
    $pin connect $above
    set loads 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  }
  utl::info FLW 959 [format "round %d: %d late branches moved above a delay buffer, against a mean of %.1f ps" \
    $round [dict size $moves] $mean]
  return [dict size $moves]
}

set branches {}
foreach gate [instances_of ICG*] {
  lappend branches [list $gate GCLK CLK]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_clock_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
    lappend branches [list $inst Y A]
  }
}
set mean [mean_arrival [register_clock_pins]]
for {set round 0} {$round < 4 && [pull_in_late $branches $round $mean] > 0} {incr round} {
  estimate_parasitics -placement
}

set gates {}
foreach gate [instances_of ICG*] {
  lappend gates [list $gate GCLK]
}
for {set step 0} {$step < 3 && [balance $gates $step [mean_arrival [register_clock_pins]]] > 0} {incr step} {
  estimate_parasitics -placement
}

set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_clock_buffer $inst] || [set net [[$inst findITerm Y] getNet]] eq "NULL"} {
    continue
  }
  set leaf 1
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ![string match SDFH* $master] && ![string match clkload* [[$iterm getInst] getName]]} {
      set leaf 0
      break
    }
  }
  if {$leaf} {
    lappend leaves [list $inst Y]
  }
}
set mean [mean_arrival [register_clock_pins]]
for {set step 0} {$step < 2 && [balance $leaves $step $mean] > 0} {incr step} {
  estimate_parasitics -placement
}
set mean [mean_arrival [register_clock_pins]]
foreach gate [instances_of ICG*] {
  set registers [registers_below [[$gate findITerm GCLK] getNet]]
  if {[llength $registers] > 0} {
    utl::info FLW 954 [format "%s: registers at %.1f ps against a mean of %.1f ps" \
      [$gate getName] [mean_arrival $registers] $mean]
  }
}
source $::env(FRS_SDC)
estimate_parasitics -placement

# Routed slew at SS came out about twice the placement estimate on long one-load nets: a BUFx3
# beside a west pass-through register drove 125 um to its inverter, estimated at 158 ps and
# extracted at 329.5 ps against 320 (route-2). Wires are cut at 100 um instead of the 173 um
# that repair would allow.
repair_design -max_wire_length 100 -slew_margin $::env(SLEW_MARGIN)
repair_timing_helper
detailed_placement
check_placement

# clock and repair buffers join the grid's supply nets
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
