source [file dirname [info script]]/../lib/db.tcl

# Density of each channel: standard cell area (taps left out) over the row area that no hard
# blockage covers. The spine and the pass-through columns are listed for comparison.
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {$width * $height}]
}

proc free_area {region} {
  set block [ord::get_db_block]
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + [overlap $region [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]]}]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    set area [expr {$area - [overlap $region [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]]}]
  }
  return $area
}

proc cell_area {region} {
  lassign $region x0 y0 x1 y1
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set regions [concat [facing_channels fakeram7_256x256 flow] [facing_channels fakeram_256x64 dedup]]
set flow [facing_channels fakeram7_256x256 flow]
set spine_x0 [lindex [lindex $flow 0] 3]
set spine_x1 [lindex [lindex $flow end] 1]
foreach macro [instances_of fakeram7_256x256] {
  lassign [instance_box $macro] x0 y0 x1 y1
  if {$x1 <= ($core_x0 + $core_x1) / 2.0} {
    set spine_x0 [expr {max($spine_x0, $x1)}]
  } else {
    set spine_x1 [expr {min($spine_x1, $x0)}]
  }
}
lappend regions [list spine $spine_x0 $core_y0 $spine_x1 $core_y1]

puts [format "%-8s %9s %9s %9s %9s %10s %10s %8s" region x0 y0 x1 y1 "cells um2" "free um2" density]
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set box [list $x0 $y0 $x1 $y1]
  set cells [cell_area $box]
  set free [free_area $box]
  puts [format "%-8s %9.2f %9.2f %9.2f %9.2f %10.0f %10.0f %7.1f%%" $name $x0 $y0 $x1 $y1 $cells $free [expr {100.0 * $cells / $free}]]
}

# quick global route on M2 to M7, as the flow sets it up; the router prints overflow per layer
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -verbose
