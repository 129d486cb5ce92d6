source $::env(PLATFORM_DIR)/setRC.tcl

# the platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 and above
set_wire_rc -clock -layer M5

foreach library [lsort [glob $::env(FRS_FLOW)/lib/*.tcl]] {
  source $library
}
