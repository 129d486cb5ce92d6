# The SDC's port loads are kept aside until the model is written. write_timing_model leaves them
# out of the model, but OpenSTA keeps a port net's parasitics reduced with the loads they were
# first timed with. A model written after any timing with the loads in place counts the boundary
# load into every input pin capacitance, and twice into every output arc.
rename set_load boundary_set_load
set boundary_loads {}
proc set_load {args} {
  lappend ::boundary_loads $args
}

# Port budgets count from the ideal clock edge. They only serve the derate correction below,
# which needs them free of the reference register's derated latency.
set ::clock_tree_built 0
source [file dirname [info script]]/load.tcl
rename set_load {}
rename boundary_set_load set_load
set_propagated_clock [all_clocks]

set cell [[ord::get_db_block] getName]
write_timing_model -library_name $::env(LIBRARY) -cell_name $cell $::env(OUTPUT)

# model tables: {line pin clock check edge} of each check,
# {pin capacitance table index_line values_line} of each output table and the capacitance line of each pin
set model [open $::env(OUTPUT)]
set lines [split [read $model] "\n"]
close $model
set arcs {}
set tables {}
set pin_arcs {}
set capacitance_lines {}
set pin ""
set clock ""
set check ""
set edge ""
set table ""
set number 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
    set table ""
  } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)} $line -> capacitance]} {
    if {$pin ne "" && ![dict exists $capacitance_lines $pin]} {
      dict set capacitance_lines $pin $number
    }
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set clock ""
    set check ""
    set table ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    set clock $related
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    dict set pin_arcs $pin "$type $clock" 1
    switch -glob $type {
      setup_rising - recovery_rising {set check max}
      hold_rising - removal_rising {set check min}
      rising_edge {set check output}
      *_falling - falling_edge {utl::error FLW 988 "$pin has a $type arc, which the corrections below do not cover"}
      default {set check ""}
    }
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    set index ""
  } elseif {$check eq "output" && $table ne "" && [regexp {^\s*index_1\(} $line]} {
    set index $number
  } elseif {$check ne "" && [regexp {^\s*values\(} $line]} {
    if {![regexp {^\s*values\("[^"]*"\);\s*$} $line] || $clock eq ""} {
      utl::error FLW 989 "unexpected table for $pin: $line"
    }
    if {$check ne "output"} {
      lappend arcs [list $number $pin $clock $check $edge]
    } elseif {$table ne "" && $index ne ""} {
      lappend tables [list $pin $capacitance $table $index $number]
    }
  }
  incr number
}

# numbers of a one-line Liberty list, and the line with new ones
proc table_values {line} {
  regexp {"([^"]*)"} $line -> values
  return [lmap value [split $values ,] {string trim $value}]
}

proc with_values {line values} {
  regexp {^(\s*\w+\(")[^"]*("\);.*)$} $line -> head tail
  return "$head[join [lmap value $values {format %.5f $value}] ,]$tail"
}

# clocks whose registers each input reaches
set port_clocks {}
foreach arc $arcs {
  dict set port_clocks [lindex $arc 1] [lindex $arc 2] 1
}

# Worst slack of each arc's paths under the SDC. A port that reaches the registers of one clock
# only takes the slack at the port, the others are searched clock by clock.
proc arc_slacks {arcs port_clocks} {
  set slacks {}
  foreach arc $arcs {
    lassign $arc number pin clock check edge
    set port [get_ports $pin]
    if {[dict size [dict get $port_clocks $pin]] == 1} {
      set slack [get_property $port slack_${check}_$edge]
    } else {
      set paths [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $check]
      set slack [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "INF"}]
    }
    dict set slacks $number $slack
  }
  return $slacks
}

proc finite {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}

# write_timing_model times the block without its derates, as the top applies its own to the
# model's delay arcs. The setup and hold arcs hold the block's data and clock paths, which no
# derate at the top can reach, so each is moved by what the derates take from its slack here.
set derated [arc_slacks $arcs $port_clocks]
unset_timing_derate
set underated [arc_slacks $arcs $port_clocks]

set corrected 0
foreach arc $arcs {
  lassign $arc number pin clock check edge
  set before [dict get $underated $number]
  set after [dict get $derated $number]
  if {![finite $before] || ![finite $after]} {
    utl::warn FLW 990 "$pin $check $edge towards $clock has no constrained path, its arc keeps no derate"
    continue
  }
  set line [lindex $lines $number]
  lset lines $number [with_values $line [lmap value [table_values $line] {expr {$value + $before - $after}}]]
  incr corrected
}
utl::info FLW 991 "derates carried into $corrected of [llength $arcs] setup and hold arcs"

# write_timing_model takes every figure from the late analysis, and a top that reads one model
# times its hold paths with them. The block's early analysis is faster even without derates,
# because the kit's pin capacitance ranges give lighter loads and sharper slews along the clock
# and data paths. The early library (ANALYSIS=early), which a top reads with read_liberty -min,
# takes its input pin capacitances and output tables from the early analysis. Its setup and
# hold arcs are the late library's, and a top takes its hold checks from this one.
set analysis [expr {[info exists ::env(ANALYSIS)] ? $::env(ANALYSIS) : "late"}]
if {$analysis ni {late early}} {
  utl::error FLW 997 "ANALYSIS is $analysis, late or early is expected"
}
set properties [dict get {
  late {cell_rise arrival_max_rise cell_fall arrival_max_fall rise_transition slew_max_rise fall_transition slew_max_fall}
  early {cell_rise arrival_min_rise cell_fall arrival_min_fall rise_transition slew_min_rise fall_transition slew_min_fall}
} $analysis]

# input pin capacitances, early
if {$analysis eq "early"} {
  set scene [sta::cmd_scene]
  set lowered 0
  set inputs 0
  dict for {pin number} $capacitance_lines {
    if {[get_property [get_ports $pin] direction] ne "input"} {
      continue
    }
    incr inputs
    set net [get_nets -quiet $pin]
    if {$net eq ""} {
      utl::warn FLW 998 "$pin has no net of its own name, its capacitance is left as written"
      continue
    }
    set value [sta::capacitance_sta_ui [$net capacitance $scene min]]
    lset lines $number [regsub {:\s*[-0-9.eE+]+\s*;} [lindex $lines $number] [format ": %.4f;" $value]]
    incr lowered
  }
  utl::info FLW 999 "$lowered of $inputs input pin capacitances taken from the early analysis"
}

# piecewise linear in a table, straight on past its ends
proc interpolate {loads values x} {
  set last [expr {[llength $loads] - 2}]
  set i 0
  while {$i < $last && $x > [lindex $loads [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $loads $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# the boundary's load on each output
set outputs {}
foreach call $boundary_loads {
  if {[llength $call] != 2} {
    utl::error FLW 996 "set_load $call: only a value and ports are expected"
  }
  lassign $call load ports
  foreach port $ports {
    if {[get_property $port direction] eq "output"} {
      dict set outputs [get_full_name $port] $load
    }
  }
}

# write_timing_model tables an output by its driving cell alone, which leaves out the resistance
# of the wire from the driver to the pin once the top loads the pin. Each output is timed again
# with twice the boundary's load, and its tables are bent linearly from the port's own wire,
# where they are exact, to meet that figure. The read-back at the boundary's load then sees the
# interpolation and not the figure it was bent to. An early library starts from the late
# tables, which are off at the port's own wire as well, so its tables are first moved to the
# early figure there.
set probes {}
foreach table $tables {
  set pin [lindex $table 0]
  if {[dict exists $probes $pin]} {
    continue
  }
  if {[dict size [dict get $pin_arcs $pin]] > 1} {
    utl::warn FLW 992 "$pin has arcs of several kinds or clocks, its tables are left as written"
  } elseif {![dict exists $outputs $pin] || [dict get $outputs $pin] <= 0} {
    utl::warn FLW 994 "$pin has no boundary load, its tables are left as written"
  } else {
    dict set probes $pin [expr {2.0 * [dict get $outputs $pin]}]
    continue
  }
  dict set probes $pin 0
}

# the early library's figures at the port's own wire, before any load
set wire_figures {}
if {$analysis eq "early"} {
  foreach table $tables {
    lassign $table pin capacitance kind
    if {[dict get $probes $pin] > 0} {
      dict set wire_figures "$pin $kind" [get_property [sta::find_pin $pin] [dict get $properties $kind]]
    }
  }
}

dict for {pin load} $probes {
  if {$load > 0} {
    set_load $load [get_ports $pin]
  }
}
read_spef $::env(SPEF)
sta::worst_slack_cmd max

set bent 0
set largest_wire 0.0
set largest 0.0
foreach table $tables {
  lassign $table pin capacitance kind index number
  set load [dict get $probes $pin]
  if {$load <= 0} {
    continue
  }
  set property [dict get $properties $kind]
  set figure [get_property [sta::find_pin $pin] $property]
  set wire_figure [expr {[dict exists $wire_figures "$pin $kind"] ? [dict get $wire_figures "$pin $kind"] : ""}]
  if {![finite $figure] || ($analysis eq "early" && ![finite $wire_figure])} {
    utl::warn FLW 995 "$pin has no $property, its $kind table is left as written"
    continue
  }
  set loads [table_values [lindex $lines $index]]
  set values [table_values [lindex $lines $number]]
  set wire_shift 0.0
  if {$analysis eq "early"} {
    set wire_shift [expr {$wire_figure - [interpolate $loads $values $capacitance]}]
  }
  set shift [expr {$figure - [interpolate $loads $values [expr {$capacitance + $load}]]}]
  set values [lmap x $loads value $values {
    expr {$value + $wire_shift + ($shift - $wire_shift) * ($x - $capacitance) / $load}
  }]
  lset lines $number [with_values [lindex $lines $number] $values]
  if {[string match cell_* $kind]} {
    set largest_wire [expr {max($largest_wire, abs($wire_shift))}]
    set largest [expr {max($largest, abs($shift))}]
  }
  incr bent
}
utl::info FLW 993 [format "%d of %d output tables bent to their port wires in the %s analysis, delays by up to %.1f ps at the port wire and %.1f ps at twice the boundary load" \
  $bent [llength $tables] $analysis $largest_wire $largest]

set model [open $::env(OUTPUT) w]
puts -nonewline $model [join $lines "\n"]
close $model
