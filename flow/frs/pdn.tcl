source $::env(FRS_FLOW)/lib/db.tcl
source $::env(FRS_FLOW)/lib/bumps.tcl

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 straps alternate VDD and VSS every 5 um, placed so that each 16 um bump pad of the
# 50 um array lies over two straps of each supply
lassign [core_box] core_x0 core_y0
lassign [bump_array 50.0] columns rows first_x first_y
set strap_width 1.6
set m9_offset [expr {fmod($first_x - 2.5 - $core_x0 + 100.0, 10.0)}]
set m8_offset [expr {fmod($first_y - 2.5 - $core_y0 + 100.0, 10.0)}]

# standard cell grid, from the rails to the bump straps
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.576 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing 3.4 -pitch 10.0 -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing 3.4 -pitch 10.0 -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays break the cut spacing rules above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M5 straps across the SRAM supply pins on M4
# The macro grids keep the core grid 1.08 um from the macros' sides but only 0.54 um from their
# top and bottom edges. The rows stop 1.08 um from a macro, so the rail on the nearest row's edge
# lies 1.08 um off it; with a 1.08 um halo the core straps stopped short of that rail, which was
# fed only from the ends of the macro's width and dropped 25 mV under a flow bank (route-1).
define_pdn_grid -name spine_sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32} \
  -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid spine_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid spine_sram -layers {M4 M5}
add_pdn_connect -grid spine_sram -layers {M5 M6}

# The pass-through crosses the flow bank fields on M6, the only horizontal signal layer free over
# the macros, so M6 straps there are four times as far apart as over the standard cells.
define_pdn_grid -name flow_sram -voltage_domains CORE -macro -cells {fakeram7_256x256} \
  -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid flow_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid flow_sram -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 2.7
add_pdn_connect -grid flow_sram -layers {M4 M5}
add_pdn_connect -grid flow_sram -layers {M5 M6}
add_pdn_connect -grid flow_sram -layers {M6 M7} -cut_pitch 0.078
