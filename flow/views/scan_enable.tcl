source [file dirname [info script]]/load.tcl

# The shift mode's clocks, derates and boundary, with scan_en at the ideal edge of the clk pin, so
# that the slacks turn into the window the top must keep at the block's scan_en pin.
set core_period 10000
set ring_period 10000
source constraints/clocks.tcl
source constraints/derates.tcl
source constraints/boundary.tcl
read_spef $::env(SPEF)
set scan_enable [get_ports scan_en]
set_input_delay 0 -clock clk $scan_enable
set_input_delay 0 -clock ring_clk -add_delay $scan_enable

# each domain against its own clock
set_clock_groups -asynchronous -group clk -group ring_clk
set corner [string toupper [lindex [split $::env(LIBRARY) _] end]]

# worst setup and hold slack at each endpoint of scan_en, with the arrivals there
set endpoints {}
foreach side {max min} {
  foreach path [find_timing_paths -from $scan_enable -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set points [get_property $path points]
    dict set endpoints $name $side [list [get_property $path slack] [get_property [lindex $points end] arrival]]
    dict set endpoints $name cell [get_property [get_cells -of_objects $pin] ref_name]
    dict set endpoints $name clock [get_name [get_property $path endpoint_clock]]
  }
}
if {![dict size $endpoints]} {
  utl::error FLW 987 "scan_en reaches no endpoint"
}

# flops and clock gates of each domain apart
set output [open $::env(OUTPUT) w]
puts $output "corner,clock,kind,endpoints,earliest_arrival_ps,latest_arrival_ps,setup_before_edge_ps,hold_after_edge_ps"
foreach {clock kind pattern} {clk flop SDF* clk gate ICG* ring_clk flop SDF*} {
  set count 0
  set earliest 1e9
  set latest -1e9
  set setup_before -1e9
  set hold_after -1e9
  dict for {name figures} $endpoints {
    if {![string match $pattern [dict get $figures cell]] || [dict get $figures clock] ne $clock} {
      continue
    }
    if {![dict exists $figures max] || ![dict exists $figures min]} {
      utl::error FLW 988 "$name has no setup or no hold check from scan_en"
    }
    incr count
    lassign [dict get $figures max] setup_slack late
    lassign [dict get $figures min] hold_slack early
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
    set setup_before [expr {max($setup_before, $core_period - $setup_slack)}]
    set hold_after [expr {max($hold_after, -$hold_slack)}]
  }
  if {$count == 0} {
    utl::error FLW 989 "scan_en reaches no $kind on $clock"
  }
  puts $output [format "%s,%s,%s,%d,%.1f,%.1f,%.1f,%.1f" $corner $clock $kind $count $earliest $latest \
    $setup_before $hold_after]
}
close $output
