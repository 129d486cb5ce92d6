# Setup slack at the D pins of the registers of the units that late changes touch, in steps of
# 50 ps, for sizing the reach of the spare groups. Run with flow/views/load.tcl's variables.
source $::env(FRS_FLOW)/views/load.tcl
set_case_analysis 0 [get_ports scan_en]

set units {g_flow_bank g_dedup_bank u_dispatch u_merge u_regs}
set counts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set top [lindex [split $name .] 0]
  regsub {\[[0-9]+\]$} $top {} top
  if {[lsearch -exact $units $top] < 0 || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set slack [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"] slack_max]
  if {$slack eq "INF" || $slack > 1e6} {
    dict incr counts unconstrained
  } else {
    dict incr counts [expr {int(floor($slack / 50.0)) * 50}]
  }
  incr total
}
puts "D pins of $units: $total"
set cumulative 0
foreach key [lsort -integer [lsearch -all -inline -not -exact [dict keys $counts] unconstrained]] {
  incr cumulative [dict get $counts $key]
  puts [format "%6d to %6d ps  %6d  %5.1f%% at or below" $key [expr {$key + 50}] [dict get $counts $key] [expr {100.0 * $cumulative / $total}]]
}
if {[dict exists $counts unconstrained]} {
  puts "unconstrained  [dict get $counts unconstrained]"
}
