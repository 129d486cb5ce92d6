# Setup slack at SS into the write-data gates of each flow bank's merged valid and state bits, on
# the merged side and on the clear side, for sizing changes in the compare stage. Run with
# flow/views/load.tcl's variables (make merge-slack).
source $::env(FRS_FLOW)/views/load.tcl
set_case_analysis 0 [get_ports scan_en]

set fields {104 valid 125 state0 126 state1 127 state2}
set worst 1e9
puts "bank way field     write data  merged  clear   merged bit driver"
foreach ram [get_cells * -filter "ref_name == fakeram7_256x256"] {
  if {![regexp {g_flow_bank.([0-9]+)} [get_full_name $ram] -> bank]} {
    continue
  }
  foreach way {0 1} {
    foreach {field label} $fields {
      set name "wd_in\[[expr {$way * 128 + $field}]\]"
      set pin ""
      foreach candidate [get_pins -of_objects $ram] {
        if {[get_property $candidate lib_pin_name] eq $name} {
          set pin $candidate
        }
      }
      if {$pin eq ""} {
        utl::error FLW 981 "[get_full_name $ram] has no pin $name"
      }
      set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]

      # the merged bit is the gate's input of fewest loads, the other being the clear
      set merged ""
      set merged_loads 1e9
      set clear_slack INF
      set inputs [get_pins -of_objects $gate -filter "direction == input"]
      foreach input $inputs {
        set loads [llength [get_pins -of_objects [get_nets -of_objects $input]]]
        if {$loads < $merged_loads} {
          set merged $input
          set merged_loads $loads
        }
      }
      foreach input $inputs {
        if {$input ne $merged} {
          set clear_slack [get_property $input slack_max]
        }
      }
      set slack [get_property $merged slack_max]
      set worst [expr {min($worst, $slack)}]
      set source [get_full_name [get_pins -of_objects [get_nets -of_objects $merged] -filter "direction == output"]]
      puts [format "%4d %3d %-7s %10.1f %7.1f %7s   %s" $bank $way $label [get_property $pin slack_max] $slack \
        [expr {$clear_slack eq "INF" ? "-" : [format %.1f $clear_slack]}] $source]
    }
  }
}
if {$worst == 1e9} {
  utl::error FLW 982 "no flow bank write-data pins found"
}
puts [format "worst merged-bit slack %.1f ps" $worst]
