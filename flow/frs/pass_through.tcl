source $::env(FRS_FLOW)/lib/db.tcl

lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [site_size] site_width row_height

# Pass-through registers stand in a column beside each edge, each at the height of its own pins,
# so that every bit crosses the block on one M6 track. The first stage is found from pt_in, the
# second from pt_out through its output inverter.
proc register_on_port {port direction} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    if {$direction eq "input"} {
      foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
          return [$iterm getInst]
        }
      }
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set row_orient {}
foreach row [[ord::get_db_block] getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

set placed 0
for {set bit 0} {$bit < 576} {incr bit} {
  foreach {port direction} [list "pt_in\[$bit\]" input "pt_out\[$bit\]" output] {
    set register [register_on_port $port $direction]
    if {$register eq ""} {
      utl::error FLW 926 "no pass-through register on $port"
    }
    set pin_box [[[ord::get_db_block] findBTerm $port] getBBox]
    set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set y [snap [expr {$pin_y - $row_height / 2.0}] $row_height $core_y0]
    set width [microns [[$register getMaster] getWidth]]
    if {$direction eq "input"} {
      set x [expr {$core_x0 + 1.08}]
    } else {
      set x [expr {$core_x1 - 1.08 - $width}]
    }
    $register setOrient [dict get $row_orient [dbu $y]]
    $register setLocation [dbu $x] [dbu $y]
    $register setPlacementStatus FIRM
    incr placed
  }
}
utl::info FLW 927 "placed $placed pass-through registers at their pins"
