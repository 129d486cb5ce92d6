# usage: TARGETS_ODB=... TARGETS_SDC=... TARGETS_FLOORPLAN=... TARGETS_WORK=... openroad -no_init -exit targets.tcl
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
  puts "targets FAIL"
  exit 1
}

foreach name {TARGETS_ODB TARGETS_SDC TARGETS_FLOORPLAN TARGETS_WORK} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
foreach name {TARGETS_ODB TARGETS_SDC TARGETS_FLOORPLAN} {
  if {![file isfile $::env($name)]} {
    stop "no such file: $::env($name)"
  }
}

proc standard_cell {master} {
  set type [$master getType]
  return [expr {![$master isBlock] && $type ni {CORE_WELLTAP CORE_SPACER} && ![string match ENDCAP* $type]}]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# starting utilization on the floorplan database
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(TARGETS_FLOORPLAN)
set floorplan_block [[$floorplan_db getChip] getBlock]
set core [$floorplan_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
  stop "the floorplan database has no core area"
}
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [standard_cell $master]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization_target_pct 52.0
set utilization_tolerance_pct 1.0
set utilization [expr {100.0 * $used / $core_area}]
verdict [expr {abs($utilization - $utilization_target_pct) <= $utilization_tolerance_pct}] \
  [format "utilization at the floorplan %.1f%%, cells and macros over the core (target %.0f +/- %.0f)" \
    $utilization $utilization_target_pct $utilization_tolerance_pct]

# outline
read_db $::env(TARGETS_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [um $block [$die dx]]
set height [um $block [$die dy]]
set aspect [expr {$width / $height}]
set aspect_target 1.5
set aspect_tolerance 0.05
verdict [expr {$width > $height && abs($aspect - $aspect_target) <= $aspect_tolerance}] \
  [format "outline %.3f x %.3f um, %.3f:1 with the long side east-west (target 1.5 +/- %.2f)" \
    $width $height $aspect $aspect_tolerance]

# threshold mix
set cells 0
set slvt 0
set cell_area 0.0
set slvt_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![standard_cell $master]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
    set slvt_area [expr {$slvt_area + $area}]
  }
}
if {$cells == 0} {
  stop "the database holds no standard cells"
}
set slvt_pct [expr {100.0 * $slvt / $cells}]
set slvt_limit_pct 32.0
verdict [expr {$slvt_pct <= $slvt_limit_pct}] \
  [format "SLVT share %.1f%% of %d cells, %.1f%% of their area (at most %.0f%%)" \
    $slvt_pct $cells [expr {100.0 * $slvt_area / $cell_area}] $slvt_limit_pct]

# clock tree at the slow corner
suppress_message STA 1212
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob -nocomplain $library/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_256x32} {
  read_liberty $library/$macro.lib
}
read_sdc $::env(TARGETS_SDC)
set_propagated_clock [all_clocks]
source $::env(FRS_FLOW)/frs/setup.tcl

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  file mkdir $::env(TARGETS_WORK)
  write_spef $::env(TARGETS_WORK)/frs.spef
  read_spef $::env(TARGETS_WORK)/frs.spef
  set parasitics "extracted from the routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, no routing in the database"
}

# The path report keeps the SDC's derates and uncertainty, so it is printed for reference.
# Derates are then removed, so that the spread is that of the tree itself.
with_output_to_variable report {report_clock_skew -setup -digits 1}
set path_skew ""
regexp {Clock clk\n.*?([-0-9.]+) setup skew} $report -> path_skew
unset_timing_derate

set arrivals {}
set memory_arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set reference [get_property [get_cells -of_objects $pin] ref_name]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    continue
  }
  if {[string match fakeram* $reference]} {
    lappend memory_arrivals $arrival
  } elseif {![string match ICG* $reference]} {
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
}
if {[llength $arrivals] == 0} {
  stop "no register of clk has a clock arrival"
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
set spread [expr {$latest - $earliest}]
set skew_limit_ps 80.0
puts "      parasitics $parasitics"
verdict [expr {$spread <= $skew_limit_ps}] \
  [format "clock skew of clk at SS %.1f ps, the spread of arrivals at %d registers (at most %.0f)" \
    $spread [llength $arrivals] $skew_limit_ps]
puts [format "      insertion delay of clk at SS %.1f to %.1f ps, mean %.1f" $earliest $latest $mean]
puts "      earliest $earliest_pin, latest $latest_pin"
set count [llength $arrivals]
set low [lindex $arrivals [expr {int(0.05 * ($count - 1))}] 0]
set high [lindex $arrivals [expr {int(0.95 * ($count - 1))}] 0]
puts [format "      5th to 95th percentile %.1f to %.1f ps, %.1f ps apart" $low $high [expr {$high - $low}]]
if {[llength $memory_arrivals] > 0} {
  set memory_arrivals [lsort -real $memory_arrivals]
  puts [format "      SRAM clock pins %.1f to %.1f ps" [lindex $memory_arrivals 0] [lindex $memory_arrivals end]]
}
if {$path_skew ne ""} {
  puts "      report_clock_skew -setup for clk $path_skew ps, with derates and uncertainty"
}

if {$failures > 0} {
  puts "targets FAIL"
  exit 1
}
puts "targets PASS"
