# Clock slew repair at the typical corner, after the ECO stage's setup and hold repair.
#
# signoff limits the transition at every register and macro clock pin to 60 ps at TT. The flow
# repairs at SS and FF only, so this step loads the TT views alone, in a session of its own (with
# several corners loaded, the slews and latencies of one corner leak into another), on the same
# extraction as the ECO stage: the threshold swaps made there and here keep every wire.
#
# A clock net with a sink pin over the target gets an SLVT driver of the same size, which keeps
# the driver's footprint and pins and so needs no new routing. In release 1.3's layout the one
# such pin was u_ingress.input_data[8]'s, 64 um from the leaf buffer of its eleven neighbours.
# The swap brings that sink's clock about 5 ps earlier at TT and SS, so the step reports hold and
# setup at TT before and after; SS and FF are left to signoff.
#
# Inputs (environment): DATABASE, LIBERTY, MACRO_LIBERTY_DIR, SPEF, SDC, OUTPUT_DB.
source $::env(FRS_FLOW)/views/load.tcl
set_thread_count $::env(NUM_CORES)

# 5 ps under signoff's 60 ps limit
set target 55.0
set limit 60.0

proc faster_master {master} {
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base]} {
    return ${base}SL
  }
  return ""
}

# register and macro clock pins, the pins whose transition signoff limits
proc sink_slews {} {
  set slews {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne ""} {
      dict set slews [get_full_name $pin] $slew
    }
  }
  return $slews
}

proc over {slews bound} {
  set names {}
  dict for {name slew} $slews {
    if {$slew > $bound} {
      lappend names $name
    }
  }
  return $names
}

set slews [sink_slews]
if {[dict size $slews] == 0} {
  utl::error FLW 970 "no register clock pin has a transition at this corner"
}
set worst [tcl::mathfunc::max {*}[dict values $slews]]
utl::info FLW 971 [format "%d register clock pins at TT, worst transition %.2f ps, %d over %.0f ps" \
  [dict size $slews] $worst [llength [over $slews $target]] $target]
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

set swapped {}
foreach name [over $slews $target] {
  set pin [get_pins $name]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    utl::warn FLW 972 "$name: clock net without a single driver, not repaired"
    continue
  }
  set cell [get_cells -of_objects $driver]
  set cell_name [get_full_name $cell]
  if {[dict exists $swapped $cell_name]} {
    continue
  }
  set master [get_property $cell ref_name]
  set faster [faster_master $master]
  if {$faster eq ""} {
    utl::warn FLW 973 [format "%s at %.2f ps: its driver %s (%s) has no faster flavour" \
      $name [dict get $slews $name] $cell_name $master]
    continue
  }
  replace_cell $cell [lindex [get_lib_cells */$faster] 0]
  dict set swapped $cell_name $faster
  utl::info FLW 974 [format "%s at %.2f ps: driver %s %s -> %s, now %.2f ps" \
    $name [dict get $slews $name] $cell_name $master $faster [get_property $pin slew_max]]
}

set slews [sink_slews]
set worst [tcl::mathfunc::max {*}[dict values $slews]]
utl::info FLW 975 [format "after: %d drivers to SLVT, worst transition %.2f ps, %d over %.0f ps, %d over %.0f ps" \
  [dict size $swapped] $worst [llength [over $slews $target]] $target [llength [over $slews $limit]] $limit]
utl::info FLW 976 [format "TT setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
  $setup_before [sta::worst_slack -max] $hold_before [sta::worst_slack -min]]
foreach name [over $slews $limit] {
  utl::warn FLW 977 [format "%s still at %.2f ps, over the %.0f ps limit" $name [dict get $slews $name] $limit]
}
write_db $::env(OUTPUT_DB)
