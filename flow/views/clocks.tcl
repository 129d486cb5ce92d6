source [file dirname [info script]]/load.tcl

# Arrivals are taken without derates, so that they are those of the tree itself.
unset_timing_derate
set corner [string toupper [lindex [split $::env(LIBRARY) _] end]]

# ports whose paths start or end at a register on clk
set quiet {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|scan_in.*|scan_out.*|slice_id.*)$}
set data_inputs {}
foreach port [all_inputs] {
  if {![regexp $quiet [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![regexp $quiet [get_full_name $port]]} {
    lappend data_outputs $port
  }
}
set port_registers {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to $data_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}

set output [open $::env(OUTPUT) w]
puts $output "corner,clock,sinks,kind,earliest_ps,mean_ps,latest_ps,port_registers,port_window_ps"
foreach clock {clk ring_clk} {
  set registers {}
  set memories {}
  set ports {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set reference [get_property $cell ref_name]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string match ICG* $reference]} {
      continue
    }
    if {[string match fakeram* $reference]} {
      lappend memories $arrival
    } else {
      lappend registers $arrival
      if {[dict exists $port_registers [get_full_name $cell]]} {
        lappend ports $arrival
      }
    }
  }
  if {[llength $registers] == 0} {
    utl::error FLW 987 "no register of $clock has a clock arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set window 0.0
  foreach arrival $ports {
    set window [expr {max($window, abs($arrival - $mean))}]
  }
  set registers [lsort -real $registers]
  puts $output [format "%s,%s,%d,registers,%.1f,%.1f,%.1f,%d,%.1f" $corner $clock \
    [llength $registers] [lindex $registers 0] $mean [lindex $registers end] [llength $ports] $window]
  if {[llength $memories] > 0} {
    set memories [lsort -real $memories]
    set memory_mean [expr {[tcl::mathop::+ {*}$memories] / [llength $memories]}]
    puts $output [format "%s,%s,%d,sram,%.1f,%.1f,%.1f,," $corner $clock \
      [llength $memories] [lindex $memories 0] $memory_mean [lindex $memories end]]
  }
}
close $output
