# the placed database without the merge's spare groups, for the reach check's failing case
set block [ord::get_db_block]
set nets [lsearch -all -inline -glob [lmap net [$block getNets] {list [$net getName] $net}] spare_merge_*]
foreach entry $nets {
  [lindex $entry 1] setDoNotTouch 0
}
set dropped 0
foreach inst [$block getInsts] {
  if {[string match spare_merge_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr dropped
  }
}
foreach entry $nets {
  odb::dbNet_destroy [lindex $entry 1]
}
if {$dropped == 0} {
  error "no spare_merge_* cells to drop"
}
puts "dropped $dropped spare cells"
write_db $::env(OUTPUT)
