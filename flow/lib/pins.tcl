set ::pin_length 0.5

proc layer_tracks {layer edge} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$edge eq "north" || $edge eq "south"} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

# Place one pin on the free track of layer nearest to position, measured along the edge.
proc place_edge_pin {name edge layer position} {
  global pin_tracks
  if {![info exists pin_tracks($edge,$layer)]} {
    set pin_tracks($edge,$layer) [layer_tracks $layer $edge]
  }
  set tracks $pin_tracks($edge,$layer)
  set target [dbu $position]
  set low 0
  set high [expr {[llength $tracks] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $tracks $middle] < $target} {
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  for {set step 0} {$step < [llength $tracks]} {incr step} {
    foreach index [list [expr {$low + $step}] [expr {$low - $step}]] {
      if {$index < 0 || $index >= [llength $tracks] || [info exists pin_tracks($edge,$layer,$index)]} {
        continue
      }
      set pin_tracks($edge,$layer,$index) $name
      set track [microns [lindex $tracks $index]]
      set width [microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
      lassign [die_box] x0 y0 x1 y1
      set half [expr {$::pin_length / 2.0}]
      switch $edge {
        north { set location [list $track [expr {$y1 - $half}]]; set size [list $width $::pin_length] }
        south { set location [list $track [expr {$y0 + $half}]]; set size [list $width $::pin_length] }
        west  { set location [list [expr {$x0 + $half}] $track]; set size [list $::pin_length $width] }
        east  { set location [list [expr {$x1 - $half}] $track]; set size [list $::pin_length $width] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
      return $track
    }
  }
  utl::error FLW 911 "no free $layer track on the $edge edge for $name"
}

# Place pins in order, west to east or south to north, centred on center at the given pitch.
proc place_edge_pins {names edge layer center pitch} {
  set first [expr {$center - ([llength $names] - 1) * $pitch / 2.0}]
  set position $first
  foreach name $names {
    place_edge_pin $name $edge $layer $position
    set position [expr {$position + $pitch}]
  }
}
