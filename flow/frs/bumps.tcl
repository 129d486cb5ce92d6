source [file dirname [info script]]/../lib/db.tcl
source [file dirname [info script]]/../lib/bumps.tcl

# bumps at a 50 um pitch, VDD and VSS alternating in a checkerboard
set pitch 50.0
set pad 16.0
set point_step 4.0
set output $::env(OUTPUT_DIR)

lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [bump_array $pitch] columns rows first_x first_y

# M9 straps of each supply
set block [ord::get_db_block]
foreach net {VDD VSS} {
  set straps($net) {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($net) [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
  }
}

# feed points on the straps of the bump's own net under its pad
set bump_list [open $output/bumps.csv w]
puts $bump_list "net,x_um,y_um"
set points(VDD) {}
set points(VSS) {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$first_x + $column * $pitch}]
    set y [expr {$first_y + $row * $pitch}]
    puts $bump_list [format "%s,%.3f,%.3f" $net $x $y]
    set pad_x0 [expr {$x - $pad / 2.0}]
    set pad_x1 [expr {$x + $pad / 2.0}]
    set pad_y0 [expr {max($die_y0, $y - $pad / 2.0)}]
    set pad_y1 [expr {min($die_y1, $y + $pad / 2.0)}]
    set found 0
    foreach strap $straps($net) {
      lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
      set center [expr {($strap_x0 + $strap_x1) / 2.0}]
      if {$center < $pad_x0 || $center > $pad_x1} {
        continue
      }
      set low [expr {max($pad_y0, $strap_y0)}]
      set high [expr {min($pad_y1, $strap_y1)}]
      for {set point $low} {$point <= $high + 1e-6} {set point [expr {$point + $point_step}]} {
        lappend points($net) [format {["M9", %.3f, %.3f]} $center $point]
        incr found
      }
    }
    if {$found == 0} {
      utl::error FLW 931 "no $net strap under the bump at ($x, $y)"
    }
  }
}
close $bump_list

# signoff power sources, to go under [power]
set fragment [open $output/bumps.toml w]
foreach net {VDD VSS} {
  puts $fragment "sources.$net = \[\n  [join $points($net) ",\n  "],\n\]"
}
close $fragment

utl::info FLW 932 [format "%d by %d bumps from (%.1f, %.1f) um, %d VDD and %d VSS feed points" \
  $columns $rows $first_x $first_y [llength $points(VDD)] [llength $points(VSS)]]
