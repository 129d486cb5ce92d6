# Clock arrival of every clk register at SS without derates, with the leaf buffer and clock gate
# that drive it, for reading the tree's balance branch by branch.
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
read_db $::env(DATABASE)
set block [ord::get_db_block]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FRS_FLOW)/frs/setup.tcl

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}
unset_timing_derate

# driver of the net on an instance's clock input
proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        return [$driver getInst]
      }
      return ""
    }
  }
  return ""
}

set output [open $::env(OUTPUT) w]
puts $output "register,arrival_ps,x_um,y_um,leaf,gate"
set units [[$block getTech] getDbUnitsPerMicron]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set reference [get_property $cell ref_name]
  if {[string match fakeram* $reference] || [string match ICG* $reference]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set leaf [clock_driver $inst]
  set gate ""
  set step $leaf
  while {$step ne ""} {
    if {[string match ICG* [[$step getMaster] getName]]} {
      set gate [$step getName]
      break
    }
    set step [clock_driver $step]
  }
  lassign [$inst getLocation] x y
  puts $output [format "%s,%.1f,%.2f,%.2f,%s,%s" [$inst getName] $arrival \
    [expr {double($x) / $units}] [expr {double($y) / $units}] \
    [expr {$leaf eq "" ? "" : [$leaf getName]}] $gate]
}
close $output
puts "clock arrivals with $parasitics parasitics in $::env(OUTPUT)"
