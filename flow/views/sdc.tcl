source [file dirname [info script]]/load.tcl

write_sdc -no_timestamp $::env(OUTPUT)
