# usage: READ_SIDE=block READ_SPEF=... or READ_SIDE=model READ_MODEL=... READ_EARLY_MODEL=... READ_WRAPPER=...
#   READ_BLOCK_FIGURES=... READ_TABLE=..., with READ_LIBERTY=... READ_NETLIST=... READ_SDC=... READ_DESIGN=... READ_FIGURES=...
#   sta -no_init -exit ports.tcl
source [file dirname [info script]]/read.tcl
set part "ports"
require {READ_SIDE READ_LIBERTY READ_NETLIST READ_SDC READ_DESIGN READ_FIGURES}
set side $::env(READ_SIDE)
set design $::env(READ_DESIGN)
set part "ports $side"
if {$side eq "block"} {
  require READ_SPEF
  require_files [concat $::env(READ_LIBERTY) $::env(READ_NETLIST) $::env(READ_SPEF) $::env(READ_SDC)]
} else {
  require {READ_MODEL READ_EARLY_MODEL READ_WRAPPER READ_BLOCK_FIGURES READ_TABLE}
  require_files [concat $::env(READ_LIBERTY) $::env(READ_NETLIST) $::env(READ_MODEL) $::env(READ_EARLY_MODEL) \
    $::env(READ_SDC) $::env(READ_BLOCK_FIGURES)]
}

# table interpolation and rounding keep a faithful model within about 1 ps of the netlist
set tolerance 3.0

# the block, or one copy of its model in a top with the same ports
if {$side eq "block"} {
  read_libraries $::env(READ_LIBERTY)
  read_step "netlist not read or linked" {
    read_verilog $::env(READ_NETLIST)
    link_design $design
  }
  read_step "SPEF not read cleanly" {
    read_spef $::env(READ_SPEF)
  }
} else {
  set declarations [port_declarations $::env(READ_NETLIST) $design]
  set wrapper [open $::env(READ_WRAPPER) w]
  puts $wrapper "module ${design}_top ([join [lmap port $declarations {lindex $port 2}] {, }]);"
  foreach port $declarations {
    puts $wrapper "  [join [concat [lindex $port 0] [lrange $port 1 2]]];"
  }
  puts $wrapper "  $design block ([join [lmap port $declarations {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper

  # the late model for setup and the early one for hold, as a top reads them
  read_libraries $::env(READ_LIBERTY)
  read_step "model not read" {
    read_liberty -max $::env(READ_MODEL)
  }
  read_step "early model not read or not matching the model" {
    read_liberty -min $::env(READ_EARLY_MODEL)
  }
  read_step "model not linked in [file tail $::env(READ_WRAPPER)]" {
    read_verilog $::env(READ_WRAPPER)
    link_design ${design}_top
  }
}

# Port budgets count from the clock edge at the clk pin on both sides, because the model has no
# registers for a mean arrival to refer to. The SDC then leaves the clocks ideal, so they are
# propagated after it. Its derates reach the model's clock-to-output arcs, as a top's would, while
# the model's setup and hold arcs were written with the block's own.
set ::clock_tree_built 0
if {$side ne "block"} {
  # The SDC's register lists (all_registers -clock C) name the block's registers of clock C. In
  # the model those registers are its arcs from the clock pin of C, so the list becomes that pin.
  # Taken as it is, the list would be the whole model instance, and an exception from the core's
  # registers (constraints/async.tcl) would take the ring clock's own output paths with it.
  rename all_registers block_all_registers
  proc all_registers {args} {
    set clock [lsearch -exact $args -clock]
    if {$clock < 0 || [llength $args] != 2} {
      error "all_registers $args: only -clock CLOCK has a meaning on the model"
    }
    set name [lindex $args [expr {$clock + 1}]]
    return [get_pins block/[get_full_name [get_property [get_clocks $name] sources]]]
  }
}
read_step "SDC not read cleanly" {
  source $::env(READ_SDC)
}
set_propagated_clock [all_clocks]

# lowest slack in ps among the paths, empty when there is none
proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [picoseconds [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set groups {
  desc       input  {desc_valid desc_data*}
  dec_ready  input  {dec_ready}
  ring_in    input  {ring_in_*}
  pt_in      input  {pt_in*}
  desc_ready output {desc_ready}
  dec        output {dec_valid dec_data*}
  ring_out   output {ring_out_*}
  pt_out     output {pt_out*}
}
set figures {}
foreach {group direction pattern} $groups {
  set ports [get_ports $pattern]
  if {![llength $ports]} {
    stop "no ports $pattern"
  }
  foreach check {max min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $ports -path_delay $check -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $check -group_path_count 1]
    }
    dict set figures "$group $check" [worst_slack $paths]
  }
}

# pass-through registers: the first stage takes pt_in, the second drives pt_out
if {$side eq "block"} {
  set first [get_fanout -from [get_ports pt_in*] -endpoints_only -only_cells -flat]
  set second [get_fanin -to [get_ports pt_out*] -startpoints_only -only_cells -flat]
  foreach check {max min} {
    dict set figures "pt_stage $check" \
      [worst_slack [find_timing_paths -from $first -to $second -path_delay $check -group_path_count 1]]
  }
  puts "      pass-through stages: [llength $first] first-stage and [llength $second] second-stage cells"
}

set output [open $::env(READ_FIGURES) w]
puts $output "group,check,slack_ps"
dict for {key slack} $figures {
  puts $output "[join $key ,],[expr {$slack eq "" ? "none" : [format %.2f $slack]}]"
}
close $output

# model against block, slack at the same ports
if {$side eq "model"} {
  set block_figures {}
  set input [open $::env(READ_BLOCK_FIGURES)]
  gets $input
  while {[gets $input line] >= 0} {
    lassign [split $line ,] group check slack
    if {$check ni {max min} || ($slack ne "none" && ![string is double -strict $slack])} {
      stop "unparsed line in $::env(READ_BLOCK_FIGURES): $line"
    }
    dict set block_figures "$group $check" $slack
  }
  close $input
  set table [open $::env(READ_TABLE) w]
  puts $table "group,check,model_slack_ps,block_slack_ps,difference_ps"
  puts [format "      %-10s %-6s %9s %9s %9s" group check model block "model-block"]
  dict for {key block} $block_figures {
    lassign $key group check
    set name [dict get {max setup min hold} $check]
    set model [expr {[dict exists $figures $key] ? [dict get $figures $key] : ""}]
    if {$group eq "pt_stage"} {
      puts $table "$group,$name,,$block,"
      puts [format "      %-10s %-6s %9s %9s %9s" $group $name - $block -]
      continue
    }
    if {$model eq "" || $block eq "none"} {
      puts $table "$group,$name,$model,$block,"
      verdict 0 "$group $name: no constrained path (model [expr {$model eq "" ? "none" : $model}], block $block)"
      continue
    }
    set difference [expr {$model - $block}]
    puts $table [format "%s,%s,%.2f,%.2f,%.2f" $group $name $model $block $difference]
    puts [format "      %-10s %-6s %9.2f %9.2f %+9.2f" $group $name $model $block $difference]
    if {abs($difference) > $tolerance} {
      verdict 0 [format "%s %s slack differs by %+.2f ps (model %.2f, block %.2f, tolerance %.1f)" \
        $group $name $difference $model $block $tolerance]
    }
  }
  close $table
  verdict [expr {!$failures}] "model and block agree within $tolerance ps at every port group"
} else {
  dict for {key slack} $figures {
    if {$slack eq ""} {
      verdict 0 "[join $key " "]: no constrained path"
    }
  }
}

finish
