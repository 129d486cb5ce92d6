# Procedures that a plan from eco/closing_map.py calls, and the dont_touch handling around it.
# The plan reconnects pins of cells that exist and names nets for spare outputs; it never
# creates, moves or resizes a cell.
set block [ord::get_db_block]
set ::touched [dict create]
set ::used {}

proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 990 "plan names instance $name, which the database lacks"
  }
  return $inst
}
proc iterm_of {inst pin} {
  set iterm [[inst_of $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 991 "plan names pin $pin of $inst, which its cell lacks"
  }
  return $iterm
}
proc touch {net} {
  dict set ::touched [$net getName] 1
}
# a pin moves from its net to a net that exists already or that an earlier output named
proc reconnect {inst pin name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 992 "plan connects $inst/$pin to $name, which no net or earlier output names"
  }
  set iterm [iterm_of $inst $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}
proc eco_input {inst pin name} {
  reconnect $inst $pin $name
}
proc eco_move {inst pin name} {
  reconnect $inst $pin $name
}
proc eco_output {inst pin name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 993 "plan names a new net $name that exists already"
  }
  set iterm [iterm_of $inst $pin]
  if {[$iterm getNet] ne "NULL"} {
    utl::error FLW 994 "$inst/$pin is connected already"
  }
  set net [odb::dbNet_create $::block $name]
  $iterm connect $net
  touch $net
}
proc eco_used {inst} {
  lappend ::used $inst
}

# The spare cells and their tie nets are dont_touch so that no repair takes them; the change
# lifts that for its own edits (spare_dont_touch 0) and sets it again afterwards (1).
proc spare_dont_touch {value} {
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch $value
    }
  }
  foreach net [$::block getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch $value
    }
  }
}

