source $::env(FRS_FLOW)/lib/db.tcl

# Stitch sixteen chains by placement: chains 0 to 14 take the clk registers in strips of equal
# count from west to east, chain 15 takes the ring_clk registers. Each half strip is walked in
# bands of rows, alternately eastward and westward. SDFH has only QN, so every chain inverts at
# each register.
set ::band_height 5.4
set ::buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core_chains 15
set block [ord::get_db_block]

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      set net [[$source findITerm CLK] getNet]
    } else {
      set net [[$source findITerm A] getNet]
    }
  }
  utl::error FLW 941 "no clock port found for [$inst getName]"
}

# The chain climbs the west half of its strip and comes back down the east half, so that it
# starts and ends near its ports on the south edge.
proc register_order {registers} {
  set xs [lsort -integer [lmap inst $registers {[$inst getBBox] xMin}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach inst $registers {
    set x [[$inst getBBox] xMin]
    set band [expr {int([microns [[$inst getBBox] yMin]] / $::band_height)}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    if {$x < $middle} {
      lappend west [list $band $along $inst]
    } else {
      lappend east [list $band $along $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $west]] {
    lappend ordered [lindex $entry 2]
  }
  foreach entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $east]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Registers behind one clock gate stay together in the chain, since shift paths between branches
# of the tree meet its skew as hold time. Groups follow the order of their middle member.
proc group_by_clock {registers} {
  set groups {}
  set position 0
  foreach inst $registers {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $position $inst]
    incr position
  }
  set keyed {}
  dict for {net members} $groups {
    lappend keyed [list [lindex [lindex $members [expr {[llength $members] / 2}]] 0] $members]
  }
  set ordered {}
  foreach group [lsort -integer -index 0 $keyed] {
    foreach member [lindex $group 1] {
      lappend ordered [lindex $member 1]
    }
  }
  return $ordered
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc add_buffer {name input output near} {
  set buffer [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [$near getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

proc stitch_chain {chain registers} {
  set block [ord::get_db_block]
  set registers [group_by_clock [register_order $registers]]

  # a chain never ends on the first stage of a synchronizer
  set last [lindex $registers end]
  if {[string match *sync*stage1* [$last getName]] && [llength $registers] > 1} {
    set registers [lreplace $registers end-1 end $last [lindex $registers end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set input [$scan_in getNet]
  if {$input eq "NULL"} {
    set input [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $input
  }
  set previous [odb::dbNet_create $block "scan_chain${chain}_in"]
  add_buffer "scan_in_buffer$chain" $input $previous [lindex $registers 0]
  foreach inst $registers {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]_qn"]
  }

  # scan_out stands tied low in the netlist
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set output [$scan_out getNet]
  foreach iterm [$output getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  add_buffer "scan_out_buffer$chain" $previous $output [lindex $registers end]
  foreach inst $registers {
    puts $::chain_list "$chain [$inst getName]"
  }
  utl::info FLW 942 "chain $chain: [llength $registers] registers"
}

# the registers of every chain in shift order, from scan_in to scan_out
set ::chain_list [open $::env(RESULTS_DIR)/scan_chains.txt w]

set core_registers {}
set ring_registers {}
foreach inst [instances_of SDFH*] {
  switch [clock_port $inst] {
    clk { lappend core_registers $inst }
    ring_clk { lappend ring_registers $inst }
    default { utl::error FLW 943 "[$inst getName] is on neither clk nor ring_clk" }
  }
}

set by_x {}
foreach inst $core_registers {
  lappend by_x [list [[$inst getBBox] xMin] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  stitch_chain $chain [lmap entry [lrange $by_x $first $last] {lindex $entry 1}]
}
stitch_chain $core_chains $ring_registers
close $::chain_list
