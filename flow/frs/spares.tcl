source $::env(FRS_FLOW)/lib/db.tcl

# Spare groups for metal-only changes, placed after global placement so that legalization, the
# tree, the grid and fill all see them. Every register of the units that late changes touch has a
# group within reach (Manhattan, before legalization less a margin for it). A group stands on a
# fine lattice wherever those registers stand, a greedy pass adds one where a register is still
# out of reach, and a coarse lattice covers the rest of the standard-cell area.
set reach 25.0
set legalization_margin 3.0
set ::fine_pitch 20.0
set coarse_pitch 40.0
set spare_units {g_flow_bank g_dedup_bank u_dispatch u_merge u_regs}

# group contents
# LVT throughout, since a metal change cannot alter a threshold. The kit has no 2:1 multiplexer,
# so AO22 with one of the inverters serves. The flop's clock is tied like its other inputs; an
# ECO joins it to the nearest leaf net of the tree.
set group_masters {
  INVx1 INVx2 NAND2x1 NAND3x1 NOR2x1 AOI21x1 OAI21x1 AO21x1 OA21x2 AO22x1 XOR2x1
  BUFx2 BUFx4 SDFHx1
}
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]

set block [ord::get_db_block]
lassign [core_box] ::core_x0 ::core_y0 core_x1 core_y1

proc unit_label {name} {
  set top [lindex [split [string map {\\ {}} $name] .] 0]
  if {[regexp {^g_([a-z_]+)\[([0-9]+)\]$} $top -> unit index]} {
    return $unit$index
  }
  regsub {^u_} $top {} top
  return $top
}

proc unit_of {name units} {
  set top [lindex [split [string map {\\ {}} $name] .] 0]
  regsub {\[[0-9]+\]$} $top {} top
  expr {[lsearch -exact $units $top] >= 0}
}

proc centre {inst} {
  lassign [instance_box $inst] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# registers of the spare units, in name order
set registers {}
foreach inst [instances_of SDFH*] {
  if {[unit_of [$inst getName] $spare_units]} {
    lappend registers [list {*}[centre $inst] [unit_label [$inst getName]]]
  }
}
if {[llength $registers] == 0} {
  utl::error FLW 971 "no registers of $spare_units to place spares by"
}

# groups as {x y label}, and a bucket index of fine-lattice cells
set ::groups {}
set ::buckets {}
proc add_group {x y label} {
  lappend ::groups [list $x $y $label]
  dict lappend ::buckets [expr {int(($x - $::core_x0) / $::fine_pitch)}],[expr {int(($y - $::core_y0) / $::fine_pitch)}] [list $x $y]
}

proc nearest_group {x y} {
  set column [expr {int(($x - $::core_x0) / $::fine_pitch)}]
  set row [expr {int(($y - $::core_y0) / $::fine_pitch)}]
  set best 1e9
  for {set i -2} {$i <= 2} {incr i} {
    for {set j -2} {$j <= 2} {incr j} {
      set key [expr {$column + $i}],[expr {$row + $j}]
      if {![dict exists $::buckets $key]} {
        continue
      }
      foreach point [dict get $::buckets $key] {
        lassign $point gx gy
        set best [expr {min($best, abs($gx - $x) + abs($gy - $y))}]
      }
    }
  }
  return $best
}

# fine lattice: in each cell that holds spare-unit registers, the register nearest its centre
set cells {}
foreach register $registers {
  lassign $register x y label
  dict lappend cells [expr {int(($x - $::core_x0) / $::fine_pitch)}],[expr {int(($y - $::core_y0) / $::fine_pitch)}] $register
}
foreach key [lsort -dictionary [dict keys $cells]] {
  lassign [split $key ,] column row
  set centre_x [expr {$::core_x0 + ($column + 0.5) * $::fine_pitch}]
  set centre_y [expr {$::core_y0 + ($row + 0.5) * $::fine_pitch}]
  set best ""
  set best_distance 1e9
  set votes {}
  foreach register [dict get $cells $key] {
    lassign $register x y label
    dict incr votes $label
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  set label [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  add_group [lindex $best 0] [lindex $best 1] $label
}
set lattice_groups [llength $::groups]

# fill-in: a group at each register still out of reach
set target [expr {$reach - $legalization_margin}]
foreach register [lsort -real -index 1 [lsort -real -index 0 $registers]] {
  lassign $register x y label
  if {[nearest_group $x $y] > $target} {
    add_group $x $y $label
  }
}
set fill_groups [expr {[llength $::groups] - $lattice_groups}]

# coarse lattice over the other standard cells, each group named by its nearest register's unit
set ::all_registers {}
foreach inst [instances_of SDFH*] {
  lappend ::all_registers [list {*}[centre $inst] [unit_label [$inst getName]]]
}
proc nearest_unit {x y} {
  set best_distance 1e9
  foreach register $::all_registers {
    lassign $register rx ry label
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best_distance} {
      set best $label
      set best_distance $distance
    }
  }
  return $best
}

set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  lassign [centre $inst] x y
  dict lappend others [expr {int(($x - $::core_x0) / $coarse_pitch)}],[expr {int(($y - $::core_y0) / $coarse_pitch)}] \
    [list $x $y [$inst getName]]
}
set coarse_groups 0
foreach key [lsort -dictionary [dict keys $others]] {
  lassign [split $key ,] column row
  set centre_x [expr {$::core_x0 + ($column + 0.5) * $coarse_pitch}]
  set centre_y [expr {$::core_y0 + ($row + 0.5) * $coarse_pitch}]
  if {[nearest_group $centre_x $centre_y] <= $coarse_pitch} {
    continue
  }
  set best ""
  set best_distance 1e9
  foreach cell [dict get $others $key] {
    lassign $cell x y name
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $best_distance} {
      set best $cell
      set best_distance $distance
    }
  }
  lassign $best x y name
  add_group $x $y [nearest_unit $x $y]
  incr coarse_groups
}

# Compare-stage groups. The first change that is known (a flow whose TCP state becomes closed
# frees its way) adds to each way of each flow bank's compare stage a detector of the next state
# 4 on a hit or on an insert, and gates the merged row's valid bit, its state bits and the aged
# count with it. That logic sits in the read-modify-write loop: the merged row feeds the macro's
# write data and the next access's forward decision, and at route-9's final database the state
# bits reach the macro only 83 to 231 ps before it takes them at SS. The general groups are up to
# 25 um away, which costs two legs of wire, and hold one cell of a kind; so each way gets a group
# of its own at the centre of the cells that drive its merged valid and state bits and their
# write data, with the kinds that the change maps onto (the specification's spare-cell section
# gives the count).
set compare_masters {
  INVx1 INVx1 NAND2x1 NAND2x1 NOR2x1 NAND3x1 NOR3x1 NOR3x1 AOI21x1 AOI21x1 AO21x1 AO21x1
  AND2x2 AND2x2 AND2x2 OR2x2 OR2x2 OR2x2 AO22x1 BUFx2
}
set compare_fields {104 125 126 127}
set anchors {}
proc driver_centre {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [centre [$iterm getInst]]]
    }
  }
  return {}
}
foreach net [$block getNets] {
  if {[regexp {^g_flow_bank\[([0-9]+)\]\.u_bank\.merged\[([0-9]+)\]$} [string map {\\ {}} [$net getName]] -> bank bit]
      && [lsearch -exact $compare_fields [expr {$bit % 128}]] >= 0} {
    dict lappend anchors $bank,[expr {$bit / 128}] {*}[driver_centre $net]
  }
}
foreach inst [$block getInsts] {
  if {![regexp {^g_flow_bank\[([0-9]+)\]\.u_bank\.u_port\.u_sram\.} [string map {\\ {}} [$inst getName]] -> bank]
      || ![[$inst getMaster] isBlock]} {
    continue
  }
  foreach way {0 1} {
    foreach field $compare_fields {
      set iterm [$inst findITerm "wd_in\[[expr {$way * 128 + $field}]\]"]
      if {$iterm ne "NULL"} {
        dict lappend anchors $bank,$way {*}[driver_centre [$iterm getNet]]
      }
    }
  }
}
set banks {}
foreach key [dict keys $anchors] {
  dict set banks [lindex [split $key ,] 0] 1
}
if {[dict size $banks] == 0} {
  utl::error FLW 975 "no flow bank macros or merged rows found for the compare-stage groups"
}
set compare_groups 0
foreach bank [lsort -integer [dict keys $banks]] {
  foreach way {0 1} {
    if {![dict exists $anchors $bank,$way] || [llength [dict get $anchors $bank,$way]] < 4} {
      utl::error FLW 974 "no merged valid or state drivers found for flow bank $bank, way $way"
    }
    set points [dict get $anchors $bank,$way]
    set sx 0.0
    set sy 0.0
    foreach point $points {
      lassign $point px py
      set sx [expr {$sx + $px}]
      set sy [expr {$sy + $py}]
    }
    lappend ::groups [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}] \
      flow_bank${bank}_way$way $compare_masters]
    incr compare_groups
  }
}

# the cells, side by side in one row at the group's point; detailed placement legalizes them
set numbers {}
set created 0
foreach group $::groups {
  lassign $group x y label masters
  if {$masters eq ""} {
    set masters $group_masters
  }
  dict incr numbers $label
  set name [format "spare_%s_%02d" $label [dict get $numbers $label]]
  # The tie net is not named after its cell: a netlist in which a net and a cell share a name
  # is refused by Yosys (signoff's equiv read release 1.2's placement that way) and misread in
  # SPEF (STA-1652).
  set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
  set tie_net [odb::dbNet_create $block "${name}_lo"]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  set index 0
  foreach kind $masters {
    set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_L]
    if {$master eq "NULL"} {
      utl::error FLW 972 "no spare master ${kind}_ASAP7_75t_L"
    }
    set inst [odb::dbInst_create $block $master [format "%s_%02d" $name $index]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend members $inst
    incr index
  }
  set width 0.0
  foreach inst $members {
    set width [expr {$width + [microns [[$inst getMaster] getWidth]]}]
  }
  set left [expr {min(max($x - $width / 2.0, $::core_x0), $core_x1 - $width)}]
  foreach inst $members {
    $inst setLocation [dbu $left] [dbu $y]
    $inst setPlacementStatus PLACED
    set left [expr {$left + [microns [[$inst getMaster] getWidth]]}]
  }
  incr created [llength $members]
}

# supplies first: global_connect passes over dont_touch cells
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
utl::info FLW 973 "[llength $::groups] spare groups ($lattice_groups on the fine lattice, $fill_groups to fill in, $coarse_groups on the coarse one, $compare_groups at the flow banks' compare stages), $created cells"
