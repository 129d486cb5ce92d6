# a mapped database with one used spare's input put back on its tie net, for the mapping check's
# failing case
set block [ord::get_db_block]
set inst [$block findInst spare_flow_bank0_way0_01_06]
set tie [$block findNet spare_flow_bank0_way0_01_lo]
if {$inst eq "NULL" || $tie eq "NULL"} {
  error "no spare_flow_bank0_way0_01 group to spoil"
}
set iterm [$inst findITerm A]
if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] eq [$tie getName]} {
  error "spare_flow_bank0_way0_01_06/A is not used by the mapping"
}
$inst setDoNotTouch 0
$tie setDoNotTouch 0
$iterm disconnect
$iterm connect $tie
write_db $::env(OUTPUT)
