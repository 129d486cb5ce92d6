source $::env(FRS_FLOW)/lib/db.tcl

# The tree builder puts SRAM clock pins on a macro tree of their own, clocked well ahead of the
# registers beside them. Their clock pins leave clk here and are hung on the leaf net of a nearby
# register once the tree is built (clock_repair.tcl).
set ::sram_clock_nets {}
foreach macro [instances_of fakeram*] {
  set pin [$macro findITerm clk]
  dict set ::sram_clock_nets [$macro getName] [[$pin getNet] getName]
  $pin disconnect
}
utl::info FLW 951 "[dict size $::sram_clock_nets] SRAM clock pins held off the tree"
