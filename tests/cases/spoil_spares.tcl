# the placed database with one spare resized, another cut from VDD and a tie net named like its
# cell, for the spare check's and the name check's failing case
set block [ord::get_db_block]
set resized [$block findInst spare_merge_01_00]
set cut [$block findInst spare_merge_01_01]
if {$resized eq "NULL" || $cut eq "NULL"} {
  error "no spare_merge_01 group to spoil"
}
$resized setDoNotTouch 0
$resized swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
$cut setDoNotTouch 0
[$cut findITerm VDD] disconnect
set tie_net [$block findNet spare_merge_01_lo]
if {$tie_net eq "NULL"} {
  error "no tie net spare_merge_01_lo to rename"
}
$tie_net setDoNotTouch 0
$tie_net rename spare_merge_01_tie
write_db $::env(OUTPUT)
