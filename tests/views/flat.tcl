# usage: READ_CORNER=SS READ_LIBERTY=... READ_NETLIST=... READ_SPEF=... READ_SDC=... READ_DESIGN=... \
#   sta -no_init -exit flat.tcl
source [file dirname [info script]]/read.tcl
set part "flat"
require {READ_CORNER READ_LIBERTY READ_NETLIST READ_SPEF READ_SDC READ_DESIGN}
set corner $::env(READ_CORNER)
set part "flat $corner"
require_files [concat $::env(READ_LIBERTY) $::env(READ_NETLIST) $::env(READ_SPEF) $::env(READ_SDC)]

read_libraries $::env(READ_LIBERTY)
read_step "$corner netlist not read or linked" {
  read_verilog $::env(READ_NETLIST)
  link_design $::env(READ_DESIGN)
}
read_step "$corner SPEF not read cleanly" {
  read_spef $::env(READ_SPEF)
}
read_step "$corner SDC not read cleanly" {
  source $::env(READ_SDC)
}
verdict 1 "$corner netlist, SPEF and SDC read with [llength [get_cells *]] instances"

set unconstrained {}
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  set unconstrained [concat $unconstrained [lrange $error 1 end]]
}
verdict [expr {![llength $unconstrained]}] "$corner unconstrained endpoints: [llength $unconstrained]"
foreach pin [lrange $unconstrained 0 9] {
  puts "      $pin"
}

puts [format "      %s worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
  [picoseconds [sta::worst_slack_cmd max]] [picoseconds [sta::worst_slack_cmd min]]]

finish
