# Slack through every spare cell that release 1.3's change uses, at one corner a session, with
# flow/views/load.tcl's variables and the changed layout's extraction. Setup is read with scan_en
# held at 0 (the functional mode, as signoff times it), hold with scan_en free.
# Prints one line a used spare and the worst of each, and the worst of the whole block.
source $::env(FRS_FLOW)/views/load.tcl

set used {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^spare_.*_[0-9]+_[0-9]+$} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend used [$inst getName]
    }
  }
}
if {![llength $used]} {
  utl::error FLW 987 "no spare cell of the database drives a net"
}

proc output_pin {name} {
  return [get_pins -of_objects [get_cells $name] -filter "direction == output"]
}

set_case_analysis 0 [get_ports scan_en]
set setup {}
foreach name $used {
  dict set setup $name [get_property [output_pin $name] slack_max]
}
set block_setup [sta::worst_slack -max]
unset_case_analysis [get_ports scan_en]
set worst_setup 1e9
set worst_hold 1e9
puts "spare                                    cell       setup_ps   hold_ps"
foreach name [lsort $used] {
  set hold [get_property [output_pin $name] slack_min]
  set slack [dict get $setup $name]
  if {$slack eq "INF" || $hold eq "INF"} {
    utl::error FLW 988 "$name is not timed (setup $slack, hold $hold)"
  }
  set worst_setup [expr {min($worst_setup, $slack)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts [format "%-40s %-10s %8.1f %9.1f" $name [string map {_ASAP7_75t_L ""} [get_property [get_cells $name] ref_name]] $slack $hold]
}
puts [format "used spares: %d, worst setup %.1f ps, worst hold %.1f ps" [llength $used] $worst_setup $worst_hold]
puts [format "block: functional setup %.1f ps, hold %.1f ps" $block_setup [sta::worst_slack -min]]
