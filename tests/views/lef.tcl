# usage: READ_TECH_LEF=... READ_LEF=... READ_PINS=... READ_NETLIST=... READ_DESIGN=... READ_OUTLINE="w h" \
#   openroad -no_init -exit lef.tcl
source [file dirname [info script]]/read.tcl
set part lef
require {READ_TECH_LEF READ_LEF READ_PINS READ_NETLIST READ_DESIGN READ_OUTLINE}
require_files [list $::env(READ_TECH_LEF) $::env(READ_LEF) $::env(READ_PINS) $::env(READ_NETLIST)]
set design $::env(READ_DESIGN)

# the kit's technology and the abstract, nothing else
if {[catch {read_lef $::env(READ_TECH_LEF)} message] || [catch {read_lef $::env(READ_LEF)} message]} {
  stop "LEF not read: $message"
}
set db [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  stop "the abstract has no macro $design"
}

# an empty die with a 10 um margin around one placed copy
set units [[$db getTech] getDbUnitsPerMicron]
set margin [expr {10 * $units}]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip readback]
$block setDieArea [odb::new_Rect 0 0 [expr {[$master getWidth] + 2 * $margin}] [expr {[$master getHeight] + 2 * $margin}]]
set inst [odb::dbInst_create $block $master $design]
$inst setLocation $margin $margin
$inst setPlacementStatus PLACED
set outline [$inst getBBox]
set x0 [$outline xMin]
set y0 [$outline yMin]
set x1 [$outline xMax]
set y1 [$outline yMax]

proc um {value} {
  return [expr {double($value) / $::units}]
}

# outline
lassign $::env(READ_OUTLINE) width height
verdict [expr {[$master getType] eq "BLOCK" && [$master getWidth] == round($width * $units) \
  && [$master getHeight] == round($height * $units)}] \
  [format "%s is a %s of %.3f x %.3f um (outline %.3f x %.3f um)" $design [$master getType] \
    [um [$master getWidth]] [um [$master getHeight]] $width $height]

# pin shapes of the placed copy in microns from its corner, with the sides of the outline they touch
set shapes {}
set supplies {}
set abstract_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend abstract_pins $name
    dict set shapes $name {}
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set bx0 [expr {[$box xMin] + $x0}]
      set by0 [expr {[$box yMin] + $y0}]
      set bx1 [expr {[$box xMax] + $x0}]
      set by1 [expr {[$box yMax] + $y0}]
      set sides {}
      if {$by1 == $y1} { lappend sides north }
      if {$bx1 == $x1} { lappend sides east }
      if {$by0 == $y0} { lappend sides south }
      if {$bx0 == $x0} { lappend sides west }
      set shape [list $layer [um [expr {($bx0 + $bx1 - 2 * $x0) / 2.0}]] [um [expr {($by0 + $by1 - 2 * $y0) / 2.0}]] $sides]
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict lappend supplies $name $shape
      } else {
        dict lappend shapes $name $shape
      }
    }
  }
}

# pin order file against the abstract
set table [open $::env(READ_PINS)]
set header [gets $table]
if {$header ne "pin,direction,edge,layer,x_um,y_um"} {
  stop "unexpected header in $::env(READ_PINS): $header"
}
set rows 0
set listed {}
set misses {}
while {[gets $table line] >= 0} {
  if {$line eq ""} {
    continue
  }
  if {[llength [set fields [split $line ,]]] != 6} {
    stop "unparsed line in $::env(READ_PINS): $line"
  }
  lassign $fields name direction edge layer x y
  incr rows
  dict set listed $name 1
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend misses "$name not in the abstract"
    continue
  }
  if {[string tolower [$mterm getIoType]] ne $direction} {
    lappend misses "$name is [string tolower [$mterm getIoType]] in the abstract, $direction in the pin order"
  }
  set found 0
  foreach shape [dict get $shapes $name] {
    lassign $shape shape_layer shape_x shape_y sides
    if {$shape_layer eq $layer && abs($shape_x - $x) < 0.001 && abs($shape_y - $y) < 0.001} {
      set found 1
      if {$edge ni $sides} {
        lappend misses [format "%s at (%.3f, %.3f) does not touch the %s edge" $name $x $y $edge]
      }
    }
  }
  if {!$found} {
    lappend misses [format "%s has no %s shape at (%.3f, %.3f)" $name $layer $x $y]
  }
}
close $table
verdict [expr {$rows > 0 && ![llength $misses]}] \
  "$rows pin shapes of the pin order found in the abstract on their layer, position and edge"
foreach miss [lrange $misses 0 9] {
  puts "      $miss"
}
if {[llength $misses] > 10} {
  puts "      and [expr {[llength $misses] - 10}] more"
}

# port bits of the netlist
set ports {}
foreach declaration [port_declarations $::env(READ_NETLIST) $design] {
  lassign $declaration kind range name
  if {[regexp {\[(\d+):(\d+)\]} $range -> msb lsb]} {
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set ports "$name\[$bit\]" 1
    }
  } else {
    dict set ports $name 1
  }
}
set unmatched {}
foreach name $abstract_pins {
  if {![dict exists $ports $name] || ![dict exists $listed $name]} {
    lappend unmatched $name
  }
}
foreach name [concat [dict keys $ports] [dict keys $listed]] {
  if {[$master findMTerm $name] eq "NULL"} {
    lappend unmatched $name
  }
}
verdict [expr {[llength $abstract_pins] == [dict size $listed] && [llength $abstract_pins] == [dict size $ports] \
  && ![llength $unmatched]}] \
  "signal pins: [llength $abstract_pins] in the abstract, [dict size $listed] in the pin order, [dict size $ports] port bits in the netlist"
if {[llength $unmatched]} {
  puts "      not in all three: [lrange [lsort -unique $unmatched] 0 9]"
}

# pass-through order
set bits 0
set order_misses {}
while {[dict exists $shapes "pt_in\[$bits\]"] || [dict exists $shapes "pt_out\[$bits\]"]} {
  incr bits
}
set last_y -1.0
for {set bit 0} {$bit < $bits} {incr bit} {
  if {![dict exists $shapes "pt_in\[$bit\]"] || ![dict exists $shapes "pt_out\[$bit\]"]} {
    lappend order_misses "bit $bit lacks pt_in or pt_out"
    continue
  }
  lassign [lindex [dict get $shapes "pt_in\[$bit\]"] 0] in_layer in_x in_y in_sides
  lassign [lindex [dict get $shapes "pt_out\[$bit\]"] 0] out_layer out_x out_y out_sides
  if {"west" ni $in_sides || "east" ni $out_sides} {
    lappend order_misses "bit $bit: pt_in on $in_sides, pt_out on $out_sides"
  }
  if {abs($in_y - $out_y) >= 0.001} {
    lappend order_misses [format "bit %d: pt_in at y %.3f, pt_out at y %.3f" $bit $in_y $out_y]
  }
  if {$in_y <= $last_y} {
    lappend order_misses [format "bit %d at y %.3f is not above bit %d" $bit $in_y [expr {$bit - 1}]]
  }
  set last_y $in_y
}
verdict [expr {$bits > 0 && ![llength $order_misses]}] \
  "pt_in\[i\] west and pt_out\[i\] east at one height, ascending from the south ($bits bits)"
foreach miss [lrange $order_misses 0 9] {
  puts "      $miss"
}

# supplies
foreach supply {VDD VSS} {
  set layers {}
  if {[dict exists $supplies $supply]} {
    foreach shape [dict get $supplies $supply] {
      dict incr layers [lindex $shape 0]
    }
  }
  verdict [expr {[dict keys $layers] eq "M9"}] \
    "$supply pin on M9 only ([join [lmap {layer count} $layers {format "%d on %s" $count $layer}] {, }])"
}

# obstructions below M8
set uncovered {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set covered 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= 0 && [$box yMin] <= 0 \
        && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend uncovered $layer
  }
}
verdict [expr {![llength $uncovered]}] \
  "M1 to M7 obstructed over the whole outline[expr {[llength $uncovered] ? " (not on $uncovered)" : ""}]"

# summary
set counts {}
foreach name $abstract_pins {
  foreach shape [dict get $shapes $name] {
    lassign $shape layer x y sides
    dict incr counts "[expr {[llength $sides] ? [join $sides /] : "inside"}] $layer"
  }
}
puts [format "      %-12s %-5s %5s" edge layer pins]
foreach key [lsort [dict keys $counts]] {
  puts [format "      %-12s %-5s %5d" {*}$key [dict get $counts $key]]
}

finish
