source $::env(FRS_FLOW)/lib/db.tcl

lassign [die_box] die_x0 die_y0 die_x1 die_y1
set order {north 0 east 1 south 2 west 3}

# signal pins only: the supplies are the M9 straps across the block
set rows {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
      set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
      set gaps [list north [expr {$die_y1 - $y}] east [expr {$die_x1 - $x}] south [expr {$y - $die_y0}] west [expr {$x - $die_x0}]]
      set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
      set position [expr {$edge in {north south} ? $x : $y}]
      lappend rows [list [dict get $order $edge] $position [$bterm getName] [string tolower [$bterm getIoType]] \
        $edge [[$box getTechLayer] getName] $x $y]
    }
  }
}

if {![llength $rows]} {
  utl::error FLW 981 "the block has no signal pins"
}

set table [open $::env(OUTPUT) w]
puts $table "pin,direction,edge,layer,x_um,y_um"
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  lassign $row rank position name direction edge layer x y
  puts $table [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $edge $layer $x $y]
}
close $table
utl::info FLW 982 "[llength $rows] pin shapes in $::env(OUTPUT)"
