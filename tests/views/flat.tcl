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

# check_timing also lists endpoints whose setup is bounded by a max delay. Only an endpoint
# without any setup check fails, and one whose hold path an exception removes is named in the log.
set unconstrained {}
set hold_removed {}
set hold_unchecked {}
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $error 1 end] {
    set endpoint [sta::find_pin $name]
    if {$endpoint eq "NULL"} {
      lappend unconstrained $name
      continue
    }
    # each search frees the paths of the one before
    set setup [find_timing_paths -to $endpoint -path_delay max]
    if {![llength $setup] || [[lindex $setup 0] is_unconstrained]} {
      lappend unconstrained $name
      continue
    }
    set hold [find_timing_paths -to $endpoint -path_delay min -unconstrained]
    if {![llength $hold]} {
      lappend hold_removed $name
    } elseif {[[lindex $hold 0] is_unconstrained]} {
      lappend hold_unchecked $name
    }
  }
}
verdict [expr {![llength $unconstrained]}] "$corner unconstrained endpoints: [llength $unconstrained]"
foreach pin [lrange $unconstrained 0 9] {
  puts "      $pin"
}
puts "      $corner endpoints with their hold check removed by an exception: [llength $hold_removed]"
foreach pin $hold_removed {
  puts "      $pin"
}
if {[llength $hold_unchecked]} {
  puts "      $corner endpoints with a setup check but no hold check: [llength $hold_unchecked]"
  foreach pin $hold_unchecked {
    puts "      $pin"
  }
}

puts [format "      %s worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
  [picoseconds [sta::worst_slack_cmd max]] [picoseconds [sta::worst_slack_cmd min]]]

finish
