# Applies a plan from eco/closing_map.py to a database without routing it, for the mapping
# check's own test on a placed database. Variables: INPUT_DB, PLAN, OUTPUT_DB.
read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] plan.tcl]
spare_dont_touch 0
source $::env(PLAN)
spare_dont_touch 1
utl::info FLW 989 "[llength $::used] spare cells used, [dict size $::touched] nets changed, not routed"
write_db $::env(OUTPUT_DB)
