source $::env(FRS_FLOW)/frs/stitch.tcl
source $::env(FRS_FLOW)/frs/spares.tcl
