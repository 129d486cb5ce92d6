# Extraction needs detailed-routed wires. A placed or globally routed database would give a SPEF
# of pin capacitances only, so every signal net with two or more pins must have its wire.
set unrouted {}
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
if {[llength $unrouted]} {
  utl::error FLW 985 "[llength $unrouted] of [expr {$routed + [llength $unrouted]}] signal nets have no detailed route (first: [lrange $unrouted 0 4])"
}

# The kit has one set of extraction rules, so one extraction serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach spef $::env(OUTPUTS) {
  write_spef $spef
}
