source $::env(FRS_FLOW)/lib/db.tcl

# The top routes over the block on M8 and M9 only. The abstract keeps the exact M8 and M9 metal
# (M9 straps as supply pins, M8 straps as obstructions) and covers every lower layer whole.
set open_layers {M8 M9}

# Signal routing ends at M7, under the cover, so the signal wires are dropped from this session
# before the exact abstract is written: otherwise every routed segment is merged and written out.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set exact $::env(OUTPUT).exact
write_abstract_lef $exact

set source [open $exact]
set lines [split [read $source] "\n"]
close $source
file delete $exact

# pins, then obstructions by layer
set pin_rects {}
set obstructions {}
set layer ""
set section pins
foreach line $lines {
  if {[string match "  OBS*" $line]} {
    set section obstructions
  } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    if {$section eq "obstructions"} {
      dict lappend obstructions $layer
    }
  } elseif {[regexp {^\s+RECT\s+(.*) ;} $line -> coordinates]} {
    set rect "$layer [join $coordinates]"
    if {$section eq "pins"} {
      dict set pin_rects $rect 1
    } elseif {![dict exists $pin_rects $rect]} {
      dict lappend obstructions $layer [join $coordinates]
    }
  }
}

lassign [die_box] die_x0 die_y0 die_x1 die_y1
set lef [open $::env(OUTPUT) w]
set covered 0
set kept 0
foreach line $lines {
  if {[string match "  OBS*" $line]} {
    break
  }
  puts $lef $line
}
puts $lef "  OBS"
set top_level [[[[ord::get_db] getTech] findLayer [lindex $open_layers 0]] getRoutingLevel]
foreach tech_layer [[[ord::get_db] getTech] getLayers] {
  set layer [$tech_layer getName]
  set below [expr {[$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] < $top_level}]
  if {$layer in $open_layers} {
    if {![dict exists $obstructions $layer] || ![llength [dict get $obstructions $layer]]} {
      continue
    }
    set rects [dict get $obstructions $layer]
    incr kept [llength $rects]
  } elseif {$below || [dict exists $obstructions $layer]} {
    set rects [list [list $die_x0 $die_y0 $die_x1 $die_y1]]
    incr covered
  } else {
    continue
  }
  puts $lef "    LAYER $layer ;"
  foreach rect $rects {
    puts $lef "     RECT  [join $rect] ;"
  }
}
puts $lef "  END"
puts $lef "END [[ord::get_db_block] getName]"
puts $lef "END LIBRARY"
close $lef

utl::info FLW 984 "$covered layers covered whole, $kept obstructions kept on [join $open_layers { and }]"
