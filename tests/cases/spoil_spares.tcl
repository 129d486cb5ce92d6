# the placed database with one spare resized and another cut from VDD, for the spare check's failing case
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
write_db $::env(OUTPUT)
