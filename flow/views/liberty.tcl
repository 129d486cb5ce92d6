source [file dirname [info script]]/load.tcl

write_timing_model -library_name $::env(LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(OUTPUT)
