# chains 0 to 14 shift on clk and chain 15 on ring_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set ring_scan_in [get_ports {scan_in[15]}]
set ring_scan_out [get_ports {scan_out[15]}]

# the tester side takes 40% of the period each way
set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

set_input_delay {*}$ring_clock -max [expr {0.4 * $ring_period}] $ring_scan_in
set_input_delay {*}$ring_clock -min 0 $ring_scan_in
set_output_delay {*}$ring_clock -max [expr {0.4 * $ring_period}] $ring_scan_out
set_output_delay {*}$ring_clock -min 0 $ring_scan_out

# scan_en comes from the tester's distribution. The shift mode times its tree to every scan
# flop and clock gate at 10 ns, and signoff holds it at 0 in the functional mode. The flow
# times it at the functional period as well, as an aid to repair, which leaves the tree about
# 770 ps.
set_input_delay {*}$core_clock -max [expr {0.2 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
