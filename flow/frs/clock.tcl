source $::env(FRS_FLOW)/lib/db.tcl

# The tree builder puts SRAM clock pins on a macro tree of their own, balanced apart from the
# registers beside them. Their clock pins leave clk here and join the register tree once it is
# built (clock_repair.tcl).
set ::sram_clocks {}
foreach macro [instances_of fakeram*] {
  lappend ::sram_clocks [$macro getName]
  [$macro findITerm clk] disconnect
}
utl::info FLW 951 "[llength $::sram_clocks] SRAM clock pins held off the tree"
