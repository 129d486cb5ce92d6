set failures 0

proc verdict {passed text} {
  if {$passed} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc stop {text} {
  puts "FAIL  $text"
  puts "$::part FAIL"
  exit 1
}

proc finish {} {
  if {$::failures} {
    puts "$::part FAIL"
    exit 1
  }
  puts "$::part PASS"
}

proc require {names} {
  foreach name $names {
    if {![info exists ::env($name)]} {
      stop "$name is not set"
    }
  }
}

proc require_files {paths} {
  foreach path $paths {
    if {![file isfile $path]} {
      stop "no such file: $path"
    }
  }
}

# Runs a read step and stops on an error or on any warning it gives, since a warning here means a
# view that does not match the others (a cell without Liberty, a SPEF net missing from the netlist).
proc read_step {text script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  set warnings [regexp -all -line {^(Warning|Error)} $output]
  if {$failed || $warnings} {
    puts "FAIL  $text"
    foreach line [lrange [split [string trim "$output\n[expr {$failed ? $message : ""}]"] "\n"] 0 4] {
      puts "      $line"
    }
    puts "$::part FAIL"
    exit 1
  }
}

# {kind range name} of each port declared in the netlist's module
proc port_declarations {netlist design} {
  set file [open $netlist]
  set declarations {}
  set module ""
  while {[gets $file line] >= 0} {
    if {$module eq ""} {
      regexp {^\s*module\s+(\S+)} $line -> module
      continue
    }
    if {[regexp {^\s*endmodule} $line]} {
      break
    }
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $line -> kind range name]} {
      lappend declarations [list $kind [string trim $range] $name]
    }
  }
  close $file
  if {$module ne $design || ![llength $declarations]} {
    stop "no ports of module $design found in $netlist"
  }
  return $declarations
}

# The kit's SIMPLE libraries put timing groups on output pins, which the reader reports by the hundred.
proc read_libraries {paths} {
  suppress_msg 1212
  foreach path $paths {
    if {[catch {read_liberty $path} message]} {
      stop "Liberty not read: $path: $message"
    }
  }
}

proc picoseconds {seconds} {
  return [sta::time_sta_ui $seconds]
}
