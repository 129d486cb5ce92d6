source $::env(FRS_FLOW)/lib/db.tcl
source $::env(FRS_FLOW)/lib/pins.tcl

lassign [die_box] die_x0 die_y0 die_x1 die_y1
set center [expr {($die_x0 + $die_x1) / 2.0}]

# pass-through, bit 0 at the south end, one pin every fifth M6 track on both edges
set pitch [expr {5 * 0.064}]
set span [expr {576 * $pitch}]
set bottom [snap [expr {($die_y0 + $die_y1 - $span) / 2.0}] 0.064 0.016]
for {set bit 0} {$bit <= 576} {incr bit} {
  set y [expr {$bottom + $bit * $pitch}]
  place_edge_pin "pt_in\[$bit\]" west M6 $y
  place_edge_pin "pt_out\[$bit\]" east M6 $y
}

# descriptors on the north edge of the spine
set north {desc_valid desc_ready}
for {set bit 0} {$bit < 176} {incr bit} {
  lappend north "desc_data\[$bit\]"
}
place_edge_pins $north north M5 $center [expr {10 * 0.048}]

# decisions, ring, straps, clocks and resets on the south edge of the spine: the ring to the west,
# the clocks at the center, the decisions to the east
set south {}
lappend south ring_in_valid
for {set bit 0} {$bit < 47} {incr bit} {
  lappend south "ring_in_data\[$bit\]"
}
lappend south ring_out_valid
for {set bit 0} {$bit < 47} {incr bit} {
  lappend south "ring_out_data\[$bit\]"
}
lappend south "slice_id\[0\]" "slice_id\[1\]" "slice_id\[2\]" ring_rst_n ring_clk
lappend south "scan_in\[15\]" "scan_out\[15\]"
set clock_position [llength $south]
lappend south clk rst_n scan_en dec_valid dec_ready
for {set bit 0} {$bit < 64} {incr bit} {
  lappend south "dec_data\[$bit\]"
}
set south_pitch [expr {8 * 0.048}]
set first [expr {$center - $clock_position * $south_pitch}]
place_edge_pins $south south M5 [expr {$first + ([llength $south] - 1) * $south_pitch / 2.0}] $south_pitch

# Chains 0 to 14 are stitched in strips of equal flop count from west to east, so their ports are
# spread along the south edge. Each goes to the free track nearest its strip.
set strip [expr {($die_x1 - $die_x0) / 15.0}]
for {set chain 0} {$chain < 15} {incr chain} {
  set x [expr {$die_x0 + ($chain + 0.5) * $strip}]
  place_edge_pin "scan_in\[$chain\]" south M5 [expr {$x - 0.48}]
  place_edge_pin "scan_out\[$chain\]" south M5 [expr {$x + 0.48}]
}
