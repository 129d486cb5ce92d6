# Bump array at pitch over the die, centred so that the outer rows and columns lie at most half a
# pitch from every edge. Returns {columns rows first_x first_y}.
proc bump_array {pitch} {
  lassign [die_box] x0 y0 x1 y1
  set columns [expr {int(ceil(($x1 - $x0 - $pitch) / $pitch - 1e-9)) + 1}]
  set rows [expr {int(ceil(($y1 - $y0 - $pitch) / $pitch - 1e-9)) + 1}]
  set first_x [expr {($x0 + $x1 - ($columns - 1) * $pitch) / 2.0}]
  set first_y [expr {($y0 + $y1 - ($rows - 1) * $pitch) / 2.0}]
  return [list $columns $rows $first_x $first_y]
}
