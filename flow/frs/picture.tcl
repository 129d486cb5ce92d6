# layout picture of a database: macros, cells, pass-through columns and pins
# Wires and vias are left out, since the M8 and M9 straps and the signal routing would cover the
# cells, and so are fill cells, which would cover the placement of a finished database.
set resolution 0.25
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {[$die dy] / double($scale) / $resolution}]
save_image -resolution $resolution \
  -area [list 0 0 [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Shape Types/Routing/Segments" false] \
  -display_option [list "Shape Types/Routing/Vias" false] \
  -display_option {Misc/Instances/Names false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $::env(PICTURE)

# spare groups, as 8 um boxes round their cells' centre, in pixels from the top left
set sums {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[a-z_0-9]+_[0-9]+)_(tie|[0-9]+)$} [$inst getName] -> group]} {
    set box [$inst getBBox]
    dict lappend sums $group [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
}
set marks [open $::env(PICTURE).marks w]
dict for {group points} $sums {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points] / $scale / $resolution}]
  set y [expr {$height - [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points] / $scale / $resolution}]
  set half [expr {4.0 / $resolution}]
  puts $marks [format "%.0f %.0f %.0f %.0f" [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
}
close $marks
