set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
      lappend removed $name
    }
  }
}

write_verilog -remove_cells $removed $::env(OUTPUT)
