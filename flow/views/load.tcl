# The kit's SIMPLE libraries put timing groups on output pins, which the reader reports by the hundred.
suppress_message STA 1212

# standard cells first, since the first library sets the units of the SDC
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DATABASE)

# The SRAMs have one view, which serves every corner.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macros [$master getName] 1
  }
}
foreach macro [dict keys $macros] {
  set view [file join $::env(MACRO_LIBERTY_DIR) $macro.lib]
  if {![file exists $view]} {
    utl::error FLW 986 "no Liberty view for $macro at $view"
  }
  read_liberty $view
}

read_spef $::env(SPEF)

# port budgets at the mean clock arrival, unless the caller asked for the ideal edge
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 1
}
source $::env(SDC)
